include flow/flow.mk
include tests/checks.mk
include scripts/checks.mk

SIGNOFF = signoff run signoff/satipo.toml
SIGNOFF_CORES ?= 6
# SIGNOFF_FLAGS=--record writes the whole run's figures to runs/signoff.csv, whatever its verdict
SIGNOFF_FLAGS ?=

.PHONY: ci ci-function ci-early unit bench signoff check-final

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
	$(MAKE) -j 3 ci-function ci-place unit fourstate fourstate-selftest pad-list-check bench-probes
	$(MAKE) ci-early
include flow/route.mk

# layout to GDS from the repaired routed database
# ECO_SIZE=3 (the default) runs the second routed repair (flow/eco_size.tcl) three times, each time on the
# previous pass's extraction; ECO_SIZE=2 and 1 run it twice and once, ECO_SIZE=0 leaves it out
ECO_SIZE ?= 3
ROUTED = $(if $(filter 0,$(ECO_SIZE)),6_eco,$(word $(ECO_SIZE),6_eco2 6_eco3 6_eco4))
FINISH_DB = $(ROUTE_DIR)/$(ROUTED).odb
include flow/finish.mk
include flow/views.mk

runs/satipo_route.png: $(BUILD_DIR)/final.odb flow/picture.tcl flow/picture.py
	PICTURE_DB=$(abspath $<) PICTURE_BOXES=$(abspath $(BUILD_DIR)/picture_final_boxes.txt) $(OPENROAD) -exit -no_init flow/picture.tcl > $(BUILD_DIR)/picture_final.log 2>&1
	$(PYTHON_EXE) flow/picture.py $(BUILD_DIR)/picture_final_boxes.txt $@

# the project's own checks on the final database
check-final: $(BUILD_DIR)/final.odb $(ROUTE_DIR)/$(ROUTED).spef
	status=0; \
	$(CHECK_ENV) CHECK_DB=$(abspath $(BUILD_DIR)/final.odb) $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl || status=1; \
	$(MAKE) --no-print-directory check-hold HOLD_DB=$(BUILD_DIR)/final.odb || status=1; \
	$(MAKE) --no-print-directory check-ports PORT_DB=$(BUILD_DIR)/final.odb PORT_SPEF_slow=$(ROUTE_DIR)/$(ROUTED)_slow.spef \
	  PORT_SPEF_fast=$(ROUTE_DIR)/$(ROUTED)_fast.spef || status=1; \
	$(MAKE) --no-print-directory check-tree TREE_DB=$(BUILD_DIR)/final.odb TREE_SPEF=$(ROUTE_DIR)/$(ROUTED)_slow.spef || status=1; \
	$(MAKE) --no-print-directory selftest-checks || status=1; \
	$(MAKE) --no-print-directory fourstate fourstate-selftest || status=1; \
	exit $$status

# scan shift through every chain of the final database
SCAN_FINAL_DIR ?= build/scan-final

.PHONY: scan-final ir-picture

scan-final: $(BUILD_DIR)/final.odb
	scripts/scan_shift.sh $< $(SCAN_FINAL_DIR)

# static drop of each rail from the sign-off's own IR run
SIGNOFF_DIR ?= build/signoff/satipo
IR_PICTURE ?= runs/satipo_ir.png

ir-picture:
	$(PYTHON_EXE) flow/ir_picture.py $(SIGNOFF_DIR)/ir/VDD.voltage.csv $(SIGNOFF_DIR)/ir/VSS.voltage.csv $(IR_PICTURE)

# every result from a clean checkout to GDS and the hand-off views, then the whole sign-off, the project's own checks
# and the hand-off results
# Every step after the sign-off runs whatever the steps before it gave, and a failure of any of them fails the target.
signoff: $(BUILD_DIR)/final.gds views runs/satipo_route.png
	status=0; \
	$(SIGNOFF) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory check-final || status=1; \
	$(MAKE) --no-print-directory timing-report || status=1; \
	$(MAKE) --no-print-directory scan-final || status=1; \
	$(MAKE) --no-print-directory ir-picture || status=1; \
	exit $$status
