# Synthesis, place and route, simulation and equivalence tools of the flow.
# Everything that names a tool or its options stands here; the Makefile
# includes this file and calls the variables below.

GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck
POPPY ?= poppy
# the simulator with a Verilator-compatible command line, for the own checks
VERILATE ?= $(POPPY) verilate
export VERILATE

# synthesis: netlist, inner stages for the equivalence proof, reports
SYNTH_SCRIPT := tools/synth.tcl
define run_synthesis
	mkdir -p $(SYNTH_STAGES) $(SYNTH_REPORTS)
	$(PIN) $(GATESYN) --run-record $(SYNTH_REPORTS)/run.json $(SYNTH_SCRIPT) > $(SYNTH_REPORTS)/synth.log 2>&1 \
	  || { tail -30 $(SYNTH_REPORTS)/synth.log; exit 1; }
endef

# place and route: one session a stage, OpenROAD's Tcl
# A constraint or query that matches nothing is only a warning to the
# tool; the stage fails on it.
UNMATCHED := \[WARNING STA-[0-9]+\] .*( not found\.| does nothing: one of its lists is empty| is empty, so)
export FLOW_PLACE_HOOK := tools/hooks/place_reports.tcl
export FLOW_CTS_HOOK := tools/hooks/cts_tree.tcl
export FLOW_ROUTE_HOOK := tools/hooks/route_layers.tcl
define run_layout
	$(PIN) $(LAYPNR) -exit -no_splash -threads $(FLOW_THREADS) $(1) > $(2) 2>&1 \
	  || { tail -40 $(2); exit 1; }
	! grep -E '$(UNMATCHED)' $(2) || { echo "$(2): a constraint or query matches nothing"; exit 1; }
endef

# OpenROAD's antenna check of a routed DEF, which stands in for the layout
# tool's own check (tools/README.rst): DEF, report, log, technology and cell LEF
OPENROAD ?= openroad
define run_antenna_check
	ANTENNA_DEF=$(1) ANTENNA_REPORT=$(2) TECH_LEF=$(4) CELL_LEF=$(5) $(PIN) $(OPENROAD) -exit -no_splash -threads $(FLOW_THREADS) \
	  flow/albatross/antenna_check.tcl > $(3) 2>&1 || { tail -20 $(3); exit 1; }
	test -f $(2) || { echo "$(3): no antenna report"; exit 1; }
endef

# OpenROAD itself, where the hand-off must extract and time the layout as
# sign-off does: script, log
define run_openroad
	$(PIN) $(OPENROAD) -exit -no_splash -threads $(FLOW_THREADS) $(1) > $(2) 2>&1 \
	  || { tail -40 $(2); exit 1; }
	! grep -E '$(UNMATCHED)' $(2) || { echo "$(2): a constraint or query matches nothing"; exit 1; }
endef

# equivalence of a layout netlist with the RTL: the reference keeps every
# port but the scan outputs, which the netlist copy drops too, and scan_en
# is held at 0. The checker refuses paths through links and inputs in its
# own folder, so it runs in the real build folder with its inputs below.
EQUIVALENCE_BUDGET ?= 1800
define run_equivalence
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	$(PIN) $(GATESYN) ref --top $(DESIGN_TOP) --lib $(LIB_SLOW) --lib $(MACRO_LIB) --remove-port scan_out \
	  --findings $(EQ_DIR)/in/findings.txt -o $(EQ_DIR)/in/ref.v $(DESIGN_FILES) > $(EQ_DIR)/ref.log 2>&1 \
	  || { tail -20 $(EQ_DIR)/ref.log; exit 1; }
	$(PYTHON) scripts/proof_netlist.py $(1) --remove-port scan_out --out $(EQ_DIR)/in/net.v
	cp -r $(SYNTH_STAGES) $(EQ_DIR)/in/stages
	sed -e 's|@TOP@|$(DESIGN_TOP)|' -e 's|@LIB_SLOW@|$(LIB_SLOW)|' -e 's|@MACRO_LIB@|$(abspath $(realpath $(MACRO_LIB)))|' \
	  -e 's|@BUDGET@|$(EQUIVALENCE_BUDGET)|' -e 's|@THREADS@|$(FLOW_THREADS)|' tools/equivalence.yaml > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && $(PIN) $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; tail -15 run.log; \
	  echo "equivalence: exit $$status"; test $$status -eq 0
endef

# every tool that the flow and its checks call
.PHONY: tools-present
tools-present:
	@for tool in $(GATESYN) $(LAYPNR) $(EQCHECK) $(POPPY) $(OPENROAD) signoff verilator klayout; do \
	  command -v $$tool > /dev/null || { echo "$$tool is not installed"; exit 1; }; done
