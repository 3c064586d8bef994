# albatross: synthesis, layout and checks
# The tools behind each step are set in tools/tools.mk (see tools/README.rst).

DESIGN ?= albatross
B := build/$(DESIGN)
PYTHON ?= python3
SHELL := /bin/bash

# Flow runs and sign-off use eight threads on their own cores, on every
# machine, so that their results repeat.
FLOW_THREADS ?= 8
FLOW_CPUS ?= 0-7
PIN := taskset -c $(FLOW_CPUS)
SIGNOFF := signoff run -j $(FLOW_THREADS)

include tools/tools.mk

# kit
export PDK_ROOT ?= /opt/pdk
KIT := $(PDK_ROOT)/sky130A
CELLS := $(KIT)/libs.ref/sky130_fd_sc_hd
SRAM := sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_KIT_LIB := $(KIT)/libs.ref/sky130_sram_macros/lib/$(SRAM)_TT_1p8V_25C.lib
SRAM_KIT_LEF := $(KIT)/libs.ref/sky130_sram_macros/lef/$(SRAM).lef
export TECH_LEF := $(CELLS)/techlef/sky130_fd_sc_hd__nom.tlef
export CELL_LEF := $(CELLS)/lef/sky130_fd_sc_hd.lef
export LIB_ss_100C_1v60 := $(CELLS)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
export LIB_ff_n40C_1v95 := $(CELLS)/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
export LIB_SLOW := $(LIB_ss_100C_1v60)
export KIT_TRACKS := $(KIT)/libs.tech/openlane/sky130_fd_sc_hd/tracks.info
export RC_RULES := $(KIT)/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
export MACRO_LIB := $(B)/views/$(notdir $(SRAM_KIT_LIB))
export MACRO_LEF := $(B)/views/$(notdir $(SRAM_KIT_LEF))

# Cells kept out of synthesis and repair: probe and low-power cells, and
# scan flops, which come in only by the scan swap after the floorplan.
export DONT_USE := sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__probec_* sky130_fd_sc_hd__lpflow_* \
  sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__dlclkp_* sky130_fd_sc_hd__sdlclkp_*

# design
DESIGN_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
export DESIGN_TOP := albatross
export DESIGN_FILES
export FLOW_BUILD := $(B)
export FLOW_THREADS
export SYNTH_SDC := constraints/func.sdc
export SYNTH_NETLIST := $(B)/synth.v
export SYNTH_STAGES := $(B)/synth_stages
export SYNTH_REPORTS := $(B)/reports/synth
export FLOW_SDC := constraints/func.sdc

# The layout is built against the 90 MHz grade's period and judged at both
# grades. The SDC reads the period from the environment.
CORE_PERIOD ?= 11.111
export CORE_PERIOD
PERIOD_VALUE := --value "CORE_PERIOD=$(CORE_PERIOD)"

# Own checks of one grade's sign-off take that grade's period, in their own
# sessions only.
GRADE_PERIOD ?= $(CORE_PERIOD)

# The stage scripts of the layout. A derivative with another outline has
# its own (compact.mk); the base's stay in flow/albatross.
STAGES ?= flow/albatross

STAMP = $(PYTHON) scripts/stamp.py
FLOW_LIB := $(wildcard flow/lib/*.tcl) flow/albatross/setup.tcl

-include checks.mk
include closure.mk
include handoff.mk
include trees.mk
include metal.mk
include compact.mk

# A stage that fails leaves no database behind.
.DELETE_ON_ERROR:

.PHONY: all views synth floorplan pdn place cts route eco gds signoff signoff-quick check-port-clocks check-port-clocks-fault picture-routed early check-floorplan picture equivalence ci ci-bench clean-stages FORCE
all: place

# run-time views of the SRAM macro and wire values
$(B)/views.stamp: FORCE
	@$(STAMP) $@ $(SRAM_KIT_LIB) $(SRAM_KIT_LEF) $(RC_RULES) $(KIT_TRACKS) scripts/macro_views.py scripts/wire_rc.py
$(B)/views/done: $(B)/views.stamp
	$(PYTHON) scripts/macro_views.py --lib $(SRAM_KIT_LIB) --lef $(SRAM_KIT_LEF) --out $(B)/views
	$(PYTHON) scripts/wire_rc.py --rules $(RC_RULES) --tracks $(KIT_TRACKS) --out $(B)/wire_rc.tcl
	touch $@
views: $(B)/views/done

# synthesis
$(B)/synth.stamp: $(B)/views/done $(DESIGN_FILES) FORCE
	@test -n "$(DESIGN_FILES)" || { echo "no RTL files for $(DESIGN)"; exit 1; }
	@$(STAMP) $@ $(DESIGN_FILES) $(SYNTH_SDC) $(SYNTH_SCRIPT) $(MACRO_LIB) --value "DONT_USE=$(DONT_USE)" $(PERIOD_VALUE)
$(B)/synth.v: $(B)/synth.stamp
	$(run_synthesis)
	$(PYTHON) scripts/cell_count.py $@ --lib $(LIB_SLOW) --macro-lef $(MACRO_LEF) > $(B)/reports/synth/count.txt
	cat $(B)/reports/synth/count.txt
synth: $(B)/synth.v

# floorplan: outline, macros, pins, taps, scan swap
$(B)/floorplan.stamp: $(B)/synth.v FORCE
	@$(STAMP) $@ $(B)/synth.v $(FLOW_LIB) $(STAGES)/floorplan.tcl flow/albatross/pins.tcl $(STAGES)/outline.tcl $(FLOW_SDC) $(PERIOD_VALUE)
$(B)/1_floorplan.odb: $(B)/floorplan.stamp
	mkdir -p $(B)/logs $(B)/reports
	rm -f $@ $(@:.odb=.def)
	$(call run_layout,$(STAGES)/floorplan.tcl,$(B)/logs/1_floorplan.log)
floorplan: $(B)/1_floorplan.odb

# power grid
$(B)/pdn.stamp: $(B)/1_floorplan.odb FORCE
	@$(STAMP) $@ $(B)/1_floorplan.odb $(FLOW_LIB) $(STAGES)/pdn.tcl
$(B)/2_pdn.odb: $(B)/pdn.stamp
	rm -f $@ $(@:.odb=.def)
	$(call run_layout,$(STAGES)/pdn.tcl,$(B)/logs/2_pdn.log)
pdn: $(B)/2_pdn.odb

# placement: scan stitch, SRAM pin drivers, timing-driven placement
$(B)/place.stamp: $(B)/2_pdn.odb FORCE
	@$(STAMP) $@ $(B)/2_pdn.odb $(FLOW_LIB) $(STAGES)/place.tcl scripts/spare_sites.py $(FLOW_SDC) $(PERIOD_VALUE) $(FLOW_PLACE_HOOK)
$(B)/3_place.odb: $(B)/place.stamp
	rm -f $@ $(@:.odb=.def)
	$(call run_layout,$(STAGES)/place.tcl,$(B)/logs/3_place.log)
place: $(B)/3_place.odb

# clock trees, then setup and hold repair at the slow and fast corners
$(B)/cts.stamp: $(B)/3_place.odb FORCE
	@$(STAMP) $@ $(B)/3_place.odb $(FLOW_LIB) $(STAGES)/cts.tcl $(FLOW_SDC) $(PERIOD_VALUE) $(LIB_ff_n40C_1v95) $(FLOW_CTS_HOOK)
$(B)/4_cts.odb: $(B)/cts.stamp
	rm -f $@ $(@:.odb=.def)
	$(call run_layout,$(STAGES)/cts.tcl,$(B)/logs/4_cts.log)
cts: $(B)/4_cts.odb

# global route with repair, antennas, detailed route, decap and fill cells
$(B)/route.stamp: $(B)/4_cts.odb FORCE
	@$(STAMP) $@ $(B)/4_cts.odb $(FLOW_LIB) $(STAGES)/route.tcl $(FLOW_SDC) $(PERIOD_VALUE) $(RC_RULES) $(FLOW_ROUTE_HOOK)
$(B)/5_route.odb: $(B)/route.stamp
	rm -f $@ $(@:.odb=.def)
	$(call run_layout,$(STAGES)/route.tcl,$(B)/logs/5_route.log)
route: $(B)/5_route.odb

# The router's own antenna check reads the met4 area of long nets low
# (tools/README.rst), so OpenROAD's check of the routed DEF names the gate
# pins that the ECO gives diodes. It reads the LEFs that sign-off reads, the
# flow platform's copies of the kit's: the kit's own cell LEF gives some
# outputs (bufinv_16 for one) no diffusion area, and the check then passed
# four nets that sign-off failed on the same DEF.
FLOW_HOME ?= /opt/orfs/flow
ANTENNA_TECH_LEF := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
ANTENNA_CELL_LEF := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
$(B)/antenna.stamp: $(B)/5_route.odb FORCE
	@$(STAMP) $@ $(B)/5_route.def $(MACRO_LEF) $(ANTENNA_TECH_LEF) $(ANTENNA_CELL_LEF) flow/albatross/antenna_check.tcl scripts/antenna_diodes.py
$(B)/eco_diodes.txt: $(B)/antenna.stamp
	$(call run_antenna_check,$(B)/5_route.def,$(B)/reports/5_route_antenna_check.rpt,$(B)/logs/5_route_antenna_check.log,$(ANTENNA_TECH_LEF),$(ANTENNA_CELL_LEF))
	$(PYTHON) scripts/antenna_diodes.py $(B)/reports/5_route_antenna_check.rpt --tech-lef $(ANTENNA_TECH_LEF) \
	  --cell-lef $(ANTENNA_CELL_LEF) --out $@

# ECO on the routed layout for the last antenna, timing and electrical
# misses: ECO_DIODES names a file of pins and diode counts, and the trees
# are balanced again on extracted wires. FINAL_STAGE=5_route takes the final
# views from the route stage.
export ECO_DIODES ?= $(B)/eco_diodes.txt

# The ECO reads the routed layout's parasitics as sign-off extracts them,
# by OpenROAD: the router's own extraction gives a quarter more capacitance
# to ground (runs/handoff_checks_fault.rst), which put the clock branches
# it balanced up to 0.13 ns off sign-off's.
export ECO_SPEF ?= $(B)/route_parasitics
ECO_CORNERS := ss_100C_1v60 ff_n40C_1v95
$(B)/route_parasitics.stamp: $(B)/5_route.odb FORCE
	@$(STAMP) $@ $(B)/5_route.def flow/lib/flow.tcl flow/albatross/extract.tcl $(TECH_LEF) $(CELL_LEF) $(MACRO_LEF) \
	  $(foreach corner,$(ECO_CORNERS),$(RC_RULES_$(corner)))
$(ECO_SPEF)/%.spef: $(B)/route_parasitics.stamp
	mkdir -p $(ECO_SPEF) $(B)/logs
	EXTRACT_DEF=$(B)/5_route.def EXTRACT_RULES=$(RC_RULES_$*) EXTRACT_SPEF=$@ \
	  $(call run_openroad,flow/albatross/extract.tcl,$(B)/logs/5_route_extract.$*.log)
.SECONDARY: $(foreach corner,$(ECO_CORNERS),$(ECO_SPEF)/$(corner).spef)

$(B)/eco.stamp: $(B)/5_route.odb $(ECO_DIODES) $(foreach corner,$(ECO_CORNERS),$(ECO_SPEF)/$(corner).spef) FORCE
	@$(STAMP) $@ $(B)/5_route.odb $(FLOW_LIB) $(STAGES)/eco.tcl $(FLOW_SDC) $(PERIOD_VALUE) $(RC_RULES) $(ECO_DIODES) \
	  $(foreach corner,$(ECO_CORNERS),$(ECO_SPEF)/$(corner).spef)
$(B)/6_eco.odb: $(B)/eco.stamp
	rm -f $@ $(@:.odb=.def)
	$(call run_layout,$(STAGES)/eco.tcl,$(B)/logs/6_eco.log)
eco: $(B)/6_eco.odb

# final database, DEF and netlist for sign-off and hand-off
FINAL_STAGE ?= 6_eco
$(B)/final.stamp: $(B)/$(FINAL_STAGE).odb FORCE
	@$(STAMP) $@ $(B)/$(FINAL_STAGE).odb --value "FINAL_STAGE=$(FINAL_STAGE)"
$(B)/final.def: $(B)/final.stamp
	cp $(B)/$(FINAL_STAGE).odb $(B)/final.odb
	cp $(B)/$(FINAL_STAGE).v $(B)/final.v
	cp $(B)/$(FINAL_STAGE).def $@

# GDS from the kit's cell layouts and the SRAM's
KIT_MAP := $(KIT)/libs.tech/klayout/tech/sky130A.map
CELL_GDS := $(CELLS)/gds/sky130_fd_sc_hd.gds
SRAM_GDS := $(KIT)/libs.ref/sky130_sram_macros/gds/$(SRAM).gds
$(B)/final.gds: $(B)/final.def scripts/gds_merge.py
	$${PYTHON_EXE:-python3} scripts/gds_merge.py $< $@ --lef $(TECH_LEF) --lef $(CELL_LEF) --lef $(MACRO_LEF) \
	  --gds $(CELL_GDS) --gds $(SRAM_GDS) --map $(KIT_MAP) > $(B)/logs/gds.log 2>&1 || { cat $(B)/logs/gds.log; exit 1; }
	cat $(B)/logs/gds.log
gds: $(B)/final.gds

clean-stages:
	rm -f $(B)/*.stamp

# floorplan and scan targets on the placed layout
FLOORPLAN_BOUNDS ?=
check-floorplan: $(B)/3_place.odb
	$(PYTHON) scripts/check_floorplan.py $(B)/3_place.def --synth $(B)/synth.v --lib $(LIB_SLOW) \
	  --tech-lef $(TECH_LEF) --cell-lef $(CELL_LEF) --macro-lef $(MACRO_LEF) $(FLOORPLAN_BOUNDS)

# The outline is fixed: a floorplan of a netlist of another size, with
# buffers added to the synthesized one, must get the same die and core.
OUTLINE_CHECK := build/checks/outline
GROWN_BUFFERS ?= 4000
check-outline: $(B)/1_floorplan.odb
	rm -rf $(OUTLINE_CHECK) && mkdir -p $(OUTLINE_CHECK)/reports
	cp $(B)/wire_rc.tcl $(OUTLINE_CHECK)/
	$(PYTHON) scripts/grow_netlist.py $(B)/synth.v --buffers $(GROWN_BUFFERS) --out $(OUTLINE_CHECK)/synth.v
	$(MAKE) --no-print-directory outline-floorplan SYNTH_NETLIST=$(OUTLINE_CHECK)/synth.v FLOW_BUILD=$(OUTLINE_CHECK)
	$(PYTHON) scripts/cell_count.py $(OUTLINE_CHECK)/synth.v --lib $(LIB_SLOW) --macro-lef $(MACRO_LEF) > $(OUTLINE_CHECK)/count.txt
	head -2 $(OUTLINE_CHECK)/count.txt
	$(PYTHON) scripts/check_outline.py $(B)/1_floorplan.def $(OUTLINE_CHECK)/1_floorplan.def --outline $(STAGES)/outline.tcl

.PHONY: outline-floorplan check-outline
outline-floorplan:
	$(call run_layout,$(STAGES)/floorplan.tcl,$(FLOW_BUILD)/floorplan.log)

# equivalence of the placed, scan-stitched netlist with the RTL
EQ_DIR = $(realpath $(B))/equivalence
equivalence: $(B)/3_place.odb
	$(call run_equivalence,$(B)/3_place.v)

# early sign-off of the placed layout at both grades: constraints in every
# mode and corner, taps
early: $(B)/3_place.odb
	@status=0; \
	$(foreach level,$(LEVELS),$(SIGNOFF) signoff/$(level).toml --early $(B)/3_place.def --out $(LEVEL_OUT_$(level)).early \
	  || status=1;) \
	exit $$status

# Clock latency at the registers on port paths, and the gap between the
# two trees' mean arrivals, which every path between the clocks sees as skew.
TREE_GAP_NS := 0.2
check-port-clocks:
	$(PYTHON) scripts/check_port_clocks.py $(B)/reports/$(FINAL_STAGE)_clocks.tsv --max-gap $(TREE_GAP_NS)

# the same check on the routed report with the axil_clk tree made 1 ns later
check-port-clocks-fault:
	mkdir -p $(FAULTS)/late_tree
	awk -F'\t' -v OFS='\t' '$$1 == "axil_clk" { $$4 = sprintf("%.4f", $$4 + 1.0) } 1' \
	  $(B)/reports/$(FINAL_STAGE)_clocks.tsv > $(FAULTS)/late_tree/clocks.tsv
	$(call expect_failure,$(PYTHON) scripts/check_port_clocks.py $(FAULTS)/late_tree/clocks.tsv --max-gap $(TREE_GAP_NS),mean arrival of core_clk is)

# The whole sign-off of both grades on the base layout and on the fixed one,
# then the project's own checks. Checks whose figures depend on the period
# run at each grade's clock against that grade's sign-off; the rest run once
# on each layout. The two levels of a layout run side by side, each with
# FLOW_THREADS threads, the base's first: four at once ran out of memory.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change of figures.
# Between layouts, signoff-quick runs the slack and electrical checks alone
# into build/signoff/se_N.
SIGNOFF_FLAGS ?=
LEVELS := albatross_90 albatross
LEVEL_OUT_albatross_90 := build/signoff/albatross-90
LEVEL_OUT_albatross := build/signoff/albatross
LEVEL_CHECKS_albatross_90 := SIGNOFF_OUT=$(LEVEL_OUT_albatross_90) GRADE_PERIOD=11.111 RESET_POWER_MAX_MW=42 \
  TREES=build/trees/albatross-90 TREE_ONLY=reset_assert_slack,axil_reset_assert_slack INTERCLOCK=build/checks/interclock/albatross-90 \
  RESET_POWER=build/checks/reset_power/albatross-90
LEVEL_CHECKS_albatross := SIGNOFF_OUT=$(LEVEL_OUT_albatross) GRADE_PERIOD=13.333 RESET_POWER_MAX_MW=35 \
  TREES=build/trees/albatross INTERCLOCK=build/checks/interclock/albatross RESET_POWER=build/checks/reset_power/albatross
GRADE_CHECKS := tree-figures check-interclock-hold reset-power check-gate-timing
ONCE_CHECKS := checks check-floorplan check-port-clocks check-handoff four-state-sweep two-state-sweep four-state-netlist \
  gate-reset-faults check-scan check-abstract check-spares-routed check-revision

# levels side by side, failures kept in the recipe's status: levels, flags, folder suffix
define signoff_levels
pids=""; $(foreach level,$(1),$(SIGNOFF) signoff/$(level).toml $(2) --out $(LEVEL_OUT_$(level))$(3) \
  > $(LEVEL_OUT_$(level))$(3).log 2>&1 & pids="$$pids $$!"; ) \
for job in $$pids; do wait $$job || status=1; done; \
$(foreach level,$(1),cat $(LEVEL_OUT_$(level))$(3).log;)
endef

# The derivative's levels go first; its own checks then run beside the
# other four levels' sign-offs, and their log is shown at the end.
signoff: $(B)/final.gds $(B)/synth.v handoff m1-sources $(M1)/final.gds $(M1)/synth.v handoff-m1 compact-layout
	@status=0; mkdir -p build/signoff; \
	$(call signoff_levels,$(C_LEVELS),$(SIGNOFF_FLAGS)) \
	$(MAKE) --no-print-directory compact-checks > build/signoff/compact-checks.log 2>&1 & compact=$$!; \
	$(call signoff_levels,$(LEVELS),$(SIGNOFF_FLAGS)) \
	$(call signoff_levels,$(M1_LEVELS),$(SIGNOFF_FLAGS)) \
	for step in $(ONCE_CHECKS); do \
	  $(MAKE) --no-print-directory $$step SCAN_NETLIST=$(B)/final.v || status=1; done; \
	for step in $(M1_ONCE_CHECKS); do \
	  $(MAKE) --no-print-directory $$step $(M1_ONCE_VARIABLES) || status=1; done; \
	$(foreach level,$(LEVELS) $(M1_LEVELS),for step in $(GRADE_CHECKS); do \
	  $(MAKE) --no-print-directory $$step $(LEVEL_CHECKS_$(level)) || status=1; done;) \
	wait $$compact || status=1; \
	cat build/signoff/compact-checks.log; \
	exit $$status

# The release: release 3.0's base and release 3.1's fix rebuilt in the
# build folder at seven threads and compared with release 3.1's, beside the
# derivative's layout, then the whole sign-off of all six levels with the
# release bars, under which nothing may stay open and the main figures must
# lie within 2% of runs/signoff.csv, and the project's own checks. A
# release cannot renew that record, so a change of figures is recorded
# beforehand by a run of make signoff or make compact-signoff with
# SIGNOFF_FLAGS=--record.
.PHONY: release
release:
	@status=0; mkdir -p build/signoff; \
	$(MAKE) --no-print-directory compact-layout > build/signoff/compact-layout.log 2>&1 & layout=$$!; \
	$(MAKE) --no-print-directory check-base-repeat REPEAT=build || status=1; \
	wait $$layout || status=1; \
	tail -n 5 build/signoff/compact-layout.log; \
	$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS=--release || status=1; \
	exit $$status

SIGNOFF_RUN ?= 1
signoff-quick: $(B)/final.gds
	$(SIGNOFF) signoff/$(DESIGN).toml --only slack,electrical --out build/signoff/se_$(SIGNOFF_RUN)

# picture of the routed layout for the documents
PICTURE_ROUTED ?= doc/figures/routed.png
PICTURE_FLAGS ?= --trunks --mark 'u_mem_*u_icg' --spares spare_
picture-routed: $(B)/final.def
	PYTHONPATH=scripts $${PYTHON_EXE:-python3} scripts/picture.py $< $(PICTURE_ROUTED) --width 1200 $(PICTURE_FLAGS)

# picture of the placed layout for the documents
PICTURE_PLACED ?= doc/figures/placed.png
picture: $(B)/3_place.odb
	PYTHONPATH=scripts $${PYTHON_EXE:-python3} scripts/picture.py $(B)/3_place.def $(PICTURE_PLACED)

# The project's test: sign-off's design and bench checks, the flow through
# placement with its own checks, equivalence, early sign-off and the
# floorplan check. Each step runs even after another fails.
CI_STEPS := ci-bench ci-bench-m1 model-tests unit place equivalence early check-floorplan check-outline check-spares check-spares-fault \
  check-spares-exemptions
# The bench runs at each grade's clock; coverage and mutants once.
ci-bench:
	@status=0; \
	$(SIGNOFF) signoff/albatross.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci || status=1; \
	$(SIGNOFF) signoff/albatross_90.toml --only lock,design,bench --out build/signoff/ci-90 || status=1; \
	exit $$status

# The fixed levels' design and bench read only the patched sources, not the
# fixed layout, which a clean clone does not have.
.PHONY: ci-bench-m1
ci-bench-m1: m1-sources
	@status=0; \
	$(SIGNOFF) signoff/albatross_m1.toml --only lock,design,bench --out build/signoff/ci-m1 || status=1; \
	$(SIGNOFF) signoff/albatross_90_m1.toml --only lock,design,bench --out build/signoff/ci-90-m1 || status=1; \
	exit $$status

# The derivative's lock and design, its flow through placement with the
# equivalence proof, early sign-off of both its levels, and its floorplan
# and spare checks run in a second lane beside the first, on the
# derivative's own cores, so that the test stays within 20 minutes.
CI_C_STEPS := ci-bench-c compact-place compact-equivalence compact-early compact-check-floorplan compact-check-spares
CI_LANE_base := $(CI_STEPS)
CI_LANE_compact := $(CI_C_STEPS)
.PHONY: ci-lane
ci-lane:
	@for step in $(CI_LANE_$(CI_LANE)); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then result=PASS; else result=FAIL; fi; \
	  echo "ci: $$result $$step ($$(( $$(date +%s) - start )) s)"; \
	done

ci: m1-sources
	@mkdir -p build/ci; pids=""; \
	for lane in base compact; do \
	  $(MAKE) --no-print-directory ci-lane CI_LANE=$$lane > build/ci/$$lane.log 2>&1 & pids="$$pids $$!"; done; \
	for job in $$pids; do wait $$job; done; \
	cat build/ci/base.log build/ci/compact.log; \
	grep -h '^ci: ' build/ci/base.log build/ci/compact.log; \
	passed=$$(cat build/ci/*.log | grep -c '^ci: PASS '); failed=$$(cat build/ci/*.log | grep -c '^ci: FAIL '); \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0 && test $$passed -eq $(words $(CI_STEPS) $(CI_C_STEPS))
include repeat.mk
