# Release 1.2: the functional ECO on the routed release 1.1 layout
# The Makefile includes this file last.

# patched RTL
ECO1 := build/albatross_eco1
ECO1_RTL := $(ECO1)/rtl
ECO1_PATCH := eco/gate_reset.patch
# The bench gains a reset_min run from a start that release 1.1 fails, so
# that sign-off's own bench tells the two releases apart.
ECO1_BENCH_PATCH := eco/bench_reset_seed.patch
BASE_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
ECO1_FILES := $(patsubst rtl/%,$(ECO1_RTL)/%,$(BASE_FILES))

.PHONY: eco1-rtl
eco1-rtl: $(ECO1)/design.json

# The unit tests include the top-level test of the ECO's clock gates.
unit unit-faults: $(ECO1)/design.json

$(ECO1)/rtl.stamp: FORCE
	@mkdir -p $(ECO1)
	@$(STAMP) $@ design.json $(BASE_FILES) $(ECO1_PATCH) $(ECO1_BENCH_PATCH)
$(ECO1)/design.json $(ECO1_FILES) &: $(ECO1)/rtl.stamp
	rm -rf $(ECO1_RTL)
	mkdir -p $(ECO1_RTL)
	cp $(BASE_FILES) $(ECO1_RTL)/
	cp design.json $(ECO1)/design.json
	cd $(ECO1) && patch -p1 --no-backup-if-mismatch < $(abspath $(ECO1_PATCH))
	cd $(ECO1) && patch -p1 --no-backup-if-mismatch < $(abspath $(ECO1_BENCH_PATCH))
	$(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[2])); \
	  d["files"] = [f.replace("rtl/", sys.argv[1] + "/", 1) for f in d["files"]]; \
	  json.dump(d, open(sys.argv[2], "w"), indent=2)' $(ECO1_RTL) $(ECO1)/design.json

# The ECO starts from the routed database of release 1.1, which make builds
# with DESIGN=albatross, and from OpenROAD's extraction of it.
ifeq ($(DESIGN),albatross_eco1)
export ECO1_START := build/albatross
export ECO1_SPEF := $(B)/start_parasitics

.PHONY: eco1-start
eco1-start:
	env -u ECO_DIODES -u ECO_SPEF -u CLOSURE_SPEF -u CLOSURE_LAYOUT $(MAKE) --no-print-directory DESIGN=albatross $(ECO1_START)/final.gds

$(ECO1_START)/final.def $(ECO1_START)/final.odb: eco1-start
	@test -f $@

$(B)/start_parasitics.stamp: $(ECO1_START)/final.def FORCE
	@mkdir -p $(B)
	@$(STAMP) $@ $(ECO1_START)/final.def flow/lib/flow.tcl flow/albatross/extract.tcl $(TECH_LEF) $(CELL_LEF) $(MACRO_LEF) \
	  $(foreach corner,$(ECO_CORNERS),$(RC_RULES_$(corner)))
$(ECO1_SPEF)/%.spef: $(B)/start_parasitics.stamp
	mkdir -p $(ECO1_SPEF) $(B)/logs
	EXTRACT_DEF=$(ECO1_START)/final.def EXTRACT_RULES=$(RC_RULES_$*) EXTRACT_SPEF=$@ \
	  $(call run_openroad,flow/albatross/extract.tcl,$(B)/logs/start_extract.$*.log)
.SECONDARY: $(foreach corner,$(ECO_CORNERS),$(ECO1_SPEF)/$(corner).spef)

$(B)/eco1.stamp: $(B)/views/done $(ECO1_START)/final.odb $(foreach corner,$(ECO_CORNERS),$(ECO1_SPEF)/$(corner).spef) FORCE
	@$(STAMP) $@ $(ECO1_START)/final.odb $(FLOW_LIB) flow/albatross/eco1.tcl $(FLOW_SDC) $(RC_RULES) \
	  $(foreach corner,$(ECO_CORNERS),$(ECO1_SPEF)/$(corner).spef)
$(B)/7_eco1.odb: $(B)/eco1.stamp
	mkdir -p $(B)/logs
	rm -f $@ $(@:.odb=.def)
	$(call run_layout,flow/albatross/eco1.tcl,$(B)/logs/7_eco1.log)
endif

# Power with the core reset held, the unit clock gates closed as release 1.1
# holds them and open as the ECO holds them, at tt on sign-off's extraction
RESET_POWER := build/checks/reset_power/$(DESIGN)
.PHONY: reset-power
reset-power: $(B)/final.def
	mkdir -p $(RESET_POWER)
	RESET_POWER_DEF=$(B)/final.def RESET_POWER_SPEF=$(SIGNOFF_OUT)/parasitics/tt_025C_1v80.spef \
	  RESET_POWER_OUT=$(RESET_POWER)/power \
	  $(call run_openroad,flow/albatross/reset_power.tcl,$(RESET_POWER)/reset_power.log)
	$(PYTHON) scripts/reset_power.py $(RESET_POWER)/power.closed.rpt $(RESET_POWER)/power.open.rpt

# The global route made afresh on release 1.1's layout and on the ECO's,
# and the gcells over capacity on each, by region
ECO1_CONGESTION := build/checks/eco1_congestion
.PHONY: eco1-congestion
eco1-congestion: $(B)/final.def
	mkdir -p $(ECO1_CONGESTION)
	CONGESTION_ODB=$(ECO1_START)/final.odb CONGESTION_OUT=$(ECO1_CONGESTION)/start.rpt \
	  $(call run_layout,flow/albatross/congestion.tcl,$(ECO1_CONGESTION)/start.log)
	CONGESTION_ODB=$(B)/final.odb CONGESTION_OUT=$(ECO1_CONGESTION)/eco1.rpt \
	  $(call run_layout,flow/albatross/congestion.tcl,$(ECO1_CONGESTION)/eco1.log)
	$(MAKE) --no-print-directory congestion-summary CONGESTION_REPORT=$(ECO1_CONGESTION)/start.rpt \
	  CONGESTION_DEF=$(ECO1_START)/final.def CLOSURE=$(ECO1_CONGESTION)/start
	$(MAKE) --no-print-directory congestion-summary CONGESTION_REPORT=$(ECO1_CONGESTION)/eco1.rpt \
	  CONGESTION_DEF=$(B)/final.def CLOSURE=$(ECO1_CONGESTION)/eco1

# Setup and hold at each unit clock gate's enable, both modes, ss and ff, from
# sign-off's timing; then once with the correlator gate's rows taken out of a
# copy of one report, and once with a hold slack made negative.
GATE_CHECKS := build/checks/gate_checks/$(DESIGN)
.PHONY: check-gate-timing check-gate-timing-fault
check-gate-timing:
	$(PYTHON) scripts/gate_checks.py $(SIGNOFF_OUT)
check-gate-timing-fault:
	rm -rf $(GATE_CHECKS) && mkdir -p $(GATE_CHECKS)
	for fault in dropped negative; do \
	  for mode in func shift; do for corner in ss_100C_1v60 ff_n40C_1v95; do \
	    mkdir -p $(GATE_CHECKS)/$$fault/timing/$$mode/$$corner; \
	    cp $(SIGNOFF_OUT)/timing/$$mode/$$corner/sta.tsv $(GATE_CHECKS)/$$fault/timing/$$mode/$$corner/; \
	  done; done; done
	grep -v 'u_cg_corr/u_icg/GATE' $(SIGNOFF_OUT)/timing/func/ff_n40C_1v95/sta.tsv \
	  > $(GATE_CHECKS)/dropped/timing/func/ff_n40C_1v95/sta.tsv
	awk -F'\t' -v OFS='\t' '$$1 == "slack" && $$2 == "min" && $$6 == "u_cg_fft/u_icg/GATE" { $$5 = "-0.010000" } 1' \
	  $(SIGNOFF_OUT)/timing/shift/ss_100C_1v60/sta.tsv > $(GATE_CHECKS)/negative/timing/shift/ss_100C_1v60/sta.tsv
	$(call expect_failure,$(PYTHON) scripts/gate_checks.py $(GATE_CHECKS)/dropped,no row for func ff_n40C_1v95 u_cg_corr setup)
	$(call expect_failure,$(PYTHON) scripts/gate_checks.py $(GATE_CHECKS)/negative,negative slack: shift ss_100C_1v60 u_cg_fft hold)
