include flow/flow.mk
include tests/checks.mk
include scripts/checks.mk

SIGNOFF = signoff run signoff/satipo.toml
SIGNOFF_CORES ?= 6

.PHONY: ci ci-function ci-early unit bench

unit:
	sh tests/unit/run_fit.sh
	sh tests/unit/run_dsp.sh
	sh tests/unit/run_host.sh

bench:
	$(SIGNOFF) -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff-bench

ci-function:
	$(SIGNOFF) -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out build/signoff-function

ci-early: $(BUILD_DIR)/3_gpl.odb
	$(SIGNOFF) -j $(SIGNOFF_CORES) --early $< --out build/signoff-early

# function checks and unit benches beside the placement, then the early sign-off on the placed database
ci:
	$(MAKE) -j 3 ci-function ci-place unit fourstate fourstate-selftest
	$(MAKE) ci-early
include flow/route.mk
