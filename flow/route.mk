# clock tree and routing, from a placed database in ROUTE_DIR
ROUTE_DIR ?= $(BUILD_DIR)
ROUTE_ENV = $(STAGE_ENV) BUILD_DIR=$(abspath $(ROUTE_DIR))

.PHONY: cts grt route eco timing-cts timing-grt timing-eco timing-eco2 calibrate calibrate-check correlation

cts: $(ROUTE_DIR)/4_cts.odb
grt: $(ROUTE_DIR)/5_grt.odb
route: $(ROUTE_DIR)/6_final.odb
eco: $(ROUTE_DIR)/6_eco.odb

$(ROUTE_DIR)/cts.inputs: FORCE
	$(call fingerprint,flow/setup.tcl flow/wire_rc.tcl flow/report.tcl flow/clock_tree.tcl flow/cts.tcl flow/shift_hold.tcl $(SDC_SOURCES))

$(ROUTE_DIR)/route.inputs: $(ROUTE_DIR)/cts.inputs FORCE
	$(call fingerprint,$< flow/route.tcl)

$(ROUTE_DIR)/4_cts_func.odb: $(ROUTE_DIR)/cts.inputs $(ROUTE_DIR)/3_place.odb
	$(ROUTE_ENV) $(OPENROAD) -exit -no_init flow/cts.tcl 2>&1 | tee $(ROUTE_DIR)/cts.log
	@test -f $@ -a $@ -nt $<

# hold of the scan paths, under the shift constraints
$(ROUTE_DIR)/4_cts.odb: $(ROUTE_DIR)/4_cts_func.odb
	$(ROUTE_ENV) FLOW_SDC=$(abspath constraints/shift.sdc) $(OPENROAD) -exit -no_init flow/shift_hold.tcl 2>&1 \
	  | tee $(ROUTE_DIR)/shift_hold.log
	@test -f $@ -a $@ -nt $<

# global route only, to judge congestion and timing before the detailed route
$(ROUTE_DIR)/5_grt.odb: $(ROUTE_DIR)/route.inputs $(ROUTE_DIR)/4_cts.odb
	$(ROUTE_ENV) STOP_AFTER_GRT=1 $(OPENROAD) -exit -no_init flow/route.tcl 2>&1 | tee $(ROUTE_DIR)/grt.log
	@test -f $@ -a $@ -nt $<

# detailed route from the global route, if route.tcl's gate lets it start
$(ROUTE_DIR)/6_final.odb: $(ROUTE_DIR)/route.inputs $(ROUTE_DIR)/5_grt.odb
	$(ROUTE_ENV) ROUTE_FROM=5_grt $(OPENROAD) -exit -no_init flow/route.tcl 2>&1 | tee $(ROUTE_DIR)/route.log
	@test -f $@ -a $@ -nt $<

$(ROUTE_DIR)/eco.inputs: $(ROUTE_DIR)/route.inputs FORCE
	$(call fingerprint,$< flow/extract.tcl flow/eco.tcl flow/eco_route.tcl flow/eco_hold.tcl)

# extraction and the repair of the routed database
$(ROUTE_DIR)/6_final.spef: $(ROUTE_DIR)/eco.inputs $(ROUTE_DIR)/6_final.odb
	$(ROUTE_ENV) EXTRACT_DB=$(abspath $(ROUTE_DIR))/6_final.odb $(OPENROAD) -exit -no_init flow/extract.tcl 2>&1 \
	  | tee $(ROUTE_DIR)/extract_6_final.log
	@test -f $@ -a $@ -nt $<

$(ROUTE_DIR)/6_eco.odb: $(ROUTE_DIR)/eco.inputs $(ROUTE_DIR)/6_final.spef
	$(ROUTE_ENV) $(OPENROAD) -exit -no_init flow/eco.tcl 2>&1 | tee $(ROUTE_DIR)/eco.log
	@test -f $@ -a $@ -nt $<

$(ROUTE_DIR)/6_eco.spef: $(ROUTE_DIR)/6_eco.odb
	$(ROUTE_ENV) EXTRACT_DB=$(abspath $<) $(OPENROAD) -exit -no_init flow/extract.tcl 2>&1 \
	  | tee $(ROUTE_DIR)/extract_6_eco.log
	@test -f $@ -a $@ -nt $<

# second repair of the routed database: weak buffers on the paths that still fail, sized up under 6_eco's
# extracted parasitics (flow/eco_size.tcl); in the flow with ECO_SIZE=1
$(ROUTE_DIR)/eco_size.inputs: $(ROUTE_DIR)/eco.inputs FORCE
	$(call fingerprint,$< flow/eco_size.tcl flow/eco_hold.tcl)

$(ROUTE_DIR)/6_eco2.odb: $(ROUTE_DIR)/eco_size.inputs $(ROUTE_DIR)/6_eco.spef
	$(ROUTE_ENV) $(OPENROAD) -exit -no_init flow/eco_size.tcl 2>&1 | tee $(ROUTE_DIR)/eco_size.log
	@test -f $@ -a $@ -nt $<

$(ROUTE_DIR)/6_eco2.spef: $(ROUTE_DIR)/6_eco2.odb
	$(ROUTE_ENV) EXTRACT_DB=$(abspath $<) $(OPENROAD) -exit -no_init flow/extract.tcl 2>&1 \
	  | tee $(ROUTE_DIR)/extract_6_eco2.log
	@test -f $@ -a $@ -nt $<

# the same repair again on the extraction of 6_eco2: the seventh run left one hold miss of 2 ps and one
# capacitance miss that only that extraction showed; in the flow with ECO_SIZE=2
$(ROUTE_DIR)/6_eco3.odb: $(ROUTE_DIR)/eco_size.inputs $(ROUTE_DIR)/6_eco2.spef
	$(ROUTE_ENV) ECO_FROM=6_eco2 ECO_TO=6_eco3 $(OPENROAD) -exit -no_init flow/eco_size.tcl 2>&1 \
	  | tee $(ROUTE_DIR)/eco_size3.log
	@test -f $@ -a $@ -nt $<

$(ROUTE_DIR)/6_eco3.spef: $(ROUTE_DIR)/6_eco3.odb
	$(ROUTE_ENV) EXTRACT_DB=$(abspath $<) $(OPENROAD) -exit -no_init flow/extract.tcl 2>&1 \
	  | tee $(ROUTE_DIR)/extract_6_eco3.log
	@test -f $@ -a $@ -nt $<

# a third time on the extraction of 6_eco3: the eleventh run's 6_eco3 read -0.007 ns at one endpoint under its own
# extraction and sign-off's, where the second pass had estimated +0.025 ns; in the flow with ECO_SIZE=3
$(ROUTE_DIR)/6_eco4.odb: $(ROUTE_DIR)/eco_size.inputs $(ROUTE_DIR)/6_eco3.spef
	$(ROUTE_ENV) ECO_FROM=6_eco3 ECO_TO=6_eco4 $(OPENROAD) -exit -no_init flow/eco_size.tcl 2>&1 \
	  | tee $(ROUTE_DIR)/eco_size4.log
	@test -f $@ -a $@ -nt $<

$(ROUTE_DIR)/6_eco4.spef: $(ROUTE_DIR)/6_eco4.odb
	$(ROUTE_ENV) EXTRACT_DB=$(abspath $<) $(OPENROAD) -exit -no_init flow/extract.tcl 2>&1 \
	  | tee $(ROUTE_DIR)/extract_6_eco4.log
	@test -f $@ -a $@ -nt $<

timing-eco2: $(ROUTE_DIR)/6_eco2.spef
	$(call timing_tree_of,$(ROUTE_DIR)/6_eco2.odb)

# every mode at each corner, one corner a session
timing_tree_of = $(foreach sdc,$(SDC_FILES),$(foreach corner,slow fast, \
  $(ROUTE_ENV) MODE=$(call mode_of,$(sdc)) MODE_SDC=$(abspath $(sdc)) CORNER=$(corner) TIMING_DB=$(abspath $(1)) \
    $(OPENROAD) -exit -no_init flow/timing_tree.tcl > $(ROUTE_DIR)/timing_$(basename $(notdir $(1)))_$(call mode_of,$(sdc))_$(corner).log 2>&1 \
    || { tail -20 $(ROUTE_DIR)/timing_$(basename $(notdir $(1)))_$(call mode_of,$(sdc))_$(corner).log; exit 1; }; \
  grep "^timing " $(ROUTE_DIR)/timing_$(basename $(notdir $(1)))_$(call mode_of,$(sdc))_$(corner).log;))

timing-cts: $(ROUTE_DIR)/4_cts.odb
	$(call timing_tree_of,$<)

timing-grt: $(ROUTE_DIR)/5_grt.odb
	$(call timing_tree_of,$<)

timing-eco: $(ROUTE_DIR)/6_eco.spef
	$(call timing_tree_of,$(ROUTE_DIR)/6_eco.odb)

# wire values for the estimates, fitted to the extraction of a routed layout; rewrites flow/wire_rc.tcl, on which
# every stage depends, so it is run by hand between runs and never inside one
CALIBRATE_RUN ?= $(ROUTE_DIR)
calibrate: $(ROUTE_DIR)/5_grt.odb $(ROUTE_DIR)/6_final.spef
	$(ROUTE_ENV) CAL_DB=$(abspath $(ROUTE_DIR)/5_grt.odb) CAL_SPEF=$(abspath $(ROUTE_DIR)/6_final_slow.spef) \
	  CAL_OUT=$(abspath $(ROUTE_DIR)/calibrate) $(OPENROAD) -exit -no_init flow/calibrate.tcl 2>&1 \
	  | tee $(ROUTE_DIR)/calibrate.log
	grep -E "^calibrate (placement|global_route|extraction):" $(ROUTE_DIR)/calibrate.log
	python3 flow/calibrate.py $(ROUTE_DIR)/calibrate $(ROUTE_DIR)/6_final.def $(ROUTE_DIR)/6_final_slow.spef \
	  $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl flow/wire_rc.tcl "$(CALIBRATE_RUN)"

# correlation of the worst endpoints under flow/wire_rc.tcl on the same layout
calibrate-check: $(ROUTE_DIR)/5_grt.odb $(ROUTE_DIR)/6_final.spef
	$(ROUTE_ENV) CAL_DB=$(abspath $(ROUTE_DIR)/5_grt.odb) CAL_SPEF=$(abspath $(ROUTE_DIR)/6_final_slow.spef) \
	  CAL_OUT=$(abspath $(ROUTE_DIR)/calibrate_check) CAL_RC=$(abspath flow/wire_rc.tcl) \
	  $(OPENROAD) -exit -no_init flow/calibrate.tcl 2>&1 | tee $(ROUTE_DIR)/calibrate_check.log
	python3 flow/calibrate.py $(ROUTE_DIR)/calibrate_check

# worst setup endpoints of the extraction against the global-route estimate of the same layout, func at the slow
# corner, each database in a session of its own
correlation_of = $(ROUTE_ENV) MODE_SDC=$(abspath constraints/func.sdc) CORRELATION_DB=$(abspath $(ROUTE_DIR)/$(1).odb) \
  $(2) $(OPENROAD) -exit -no_init flow/correlation.tcl > $(ROUTE_DIR)/correlation_$(1).log 2>&1 \
  || { tail -20 $(ROUTE_DIR)/correlation_$(1).log; exit 1; }; \
  grep "^correlation " $(ROUTE_DIR)/correlation_$(1).log

correlation: $(ROUTE_DIR)/5_grt.odb $(ROUTE_DIR)/6_final.spef
	$(call correlation_of,5_grt)
	$(call correlation_of,6_final,CORRELATION_SPEF=$(abspath $(ROUTE_DIR)/6_final_slow.spef))
	$(PYTHON_EXE) flow/correlation.py $(ROUTE_DIR)/reports/correlation_5_grt.tsv \
	  $(ROUTE_DIR)/reports/correlation_6_final.tsv $(ROUTE_DIR)/reports/correlation.rst
