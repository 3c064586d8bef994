# albatross: synthesis, layout and checks
# The tools behind each step are set in tools/tools.mk (see tools/README.rst).

DESIGN ?= albatross
B := build/$(DESIGN)
PYTHON ?= python3
SHELL := /bin/bash

# Flow runs use eight threads on their own cores.
FLOW_THREADS ?= 8
FLOW_CPUS ?= 0-7
PIN := taskset -c $(FLOW_CPUS)

include tools/tools.mk

# kit
PDK_ROOT ?= /opt/pdk
KIT := $(PDK_ROOT)/sky130A
CELLS := $(KIT)/libs.ref/sky130_fd_sc_hd
SRAM := sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_KIT_LIB := $(KIT)/libs.ref/sky130_sram_macros/lib/$(SRAM)_TT_1p8V_25C.lib
SRAM_KIT_LEF := $(KIT)/libs.ref/sky130_sram_macros/lef/$(SRAM).lef
export TECH_LEF := $(CELLS)/techlef/sky130_fd_sc_hd__nom.tlef
export CELL_LEF := $(CELLS)/lef/sky130_fd_sc_hd.lef
export LIB_ss_100C_1v60 := $(CELLS)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
export LIB_SLOW := $(LIB_ss_100C_1v60)
export KIT_TRACKS := $(KIT)/libs.tech/openlane/sky130_fd_sc_hd/tracks.info
RC_RULES := $(KIT)/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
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

STAMP = $(PYTHON) scripts/stamp.py
FLOW_LIB := $(wildcard flow/lib/*.tcl) flow/albatross/setup.tcl

-include checks.mk

# A stage that fails leaves no database behind.
.DELETE_ON_ERROR:

.PHONY: all views synth floorplan pdn place early check-floorplan picture equivalence ci ci-bench clean-stages FORCE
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
$(B)/synth.stamp: $(B)/views/done FORCE
	@test -n "$(DESIGN_FILES)" || { echo "no RTL files for $(DESIGN)"; exit 1; }
	@$(STAMP) $@ $(DESIGN_FILES) $(SYNTH_SDC) $(SYNTH_SCRIPT) $(MACRO_LIB) --value "DONT_USE=$(DONT_USE)"
$(B)/synth.v: $(B)/synth.stamp
	$(run_synthesis)
	$(PYTHON) scripts/cell_count.py $@ --lib $(LIB_SLOW) --macro-lef $(MACRO_LEF) > $(B)/reports/synth/count.txt
	cat $(B)/reports/synth/count.txt
synth: $(B)/synth.v

# floorplan: outline, macros, pins, taps, scan swap
$(B)/floorplan.stamp: $(B)/synth.v FORCE
	@$(STAMP) $@ $(B)/synth.v $(FLOW_LIB) flow/albatross/floorplan.tcl scripts/core_size.py $(FLOW_SDC)
$(B)/1_floorplan.odb: $(B)/floorplan.stamp
	mkdir -p $(B)/logs $(B)/reports
	$(PYTHON) scripts/core_size.py $(B)/synth.v --lib $(LIB_SLOW) --cell-lef $(CELL_LEF) --macro-lef $(MACRO_LEF) \
	  --tech-lef $(TECH_LEF) --out $(B)/outline.tcl > $(B)/reports/outline.txt
	cat $(B)/reports/outline.txt
	rm -f $@ $(@:.odb=.def)
	$(call run_layout,flow/albatross/floorplan.tcl,$(B)/logs/1_floorplan.log)
floorplan: $(B)/1_floorplan.odb

# power grid
$(B)/pdn.stamp: $(B)/1_floorplan.odb FORCE
	@$(STAMP) $@ $(B)/1_floorplan.odb $(FLOW_LIB) flow/albatross/pdn.tcl
$(B)/2_pdn.odb: $(B)/pdn.stamp
	rm -f $@ $(@:.odb=.def)
	$(call run_layout,flow/albatross/pdn.tcl,$(B)/logs/2_pdn.log)
pdn: $(B)/2_pdn.odb

# placement: scan stitch, SRAM pin drivers, timing-driven placement
$(B)/place.stamp: $(B)/2_pdn.odb FORCE
	@$(STAMP) $@ $(B)/2_pdn.odb $(FLOW_LIB) flow/albatross/place.tcl $(FLOW_SDC) $(FLOW_PLACE_HOOK)
$(B)/3_place.odb: $(B)/place.stamp
	rm -f $@ $(@:.odb=.def)
	$(call run_layout,flow/albatross/place.tcl,$(B)/logs/3_place.log)
place: $(B)/3_place.odb

clean-stages:
	rm -f $(B)/*.stamp

# floorplan and scan targets on the placed layout
check-floorplan: $(B)/3_place.odb
	$(PYTHON) scripts/check_floorplan.py $(B)/3_place.def --synth $(B)/synth.v --lib $(LIB_SLOW) \
	  --tech-lef $(TECH_LEF) --cell-lef $(CELL_LEF) --macro-lef $(MACRO_LEF)

# equivalence of the placed, scan-stitched netlist with the RTL
EQ_DIR = $(realpath $(B))/equivalence
equivalence: $(B)/3_place.odb
	$(call run_equivalence,$(B)/3_place.v)

# early sign-off of the placed layout: constraints in every mode and corner, taps
early: $(B)/3_place.odb
	signoff run signoff/$(DESIGN).toml --early $(B)/3_place.def --out build/signoff/$(DESIGN).early

# picture of the placed layout for the documents
picture: $(B)/3_place.odb
	PYTHONPATH=scripts $${PYTHON_EXE:-python3} scripts/picture.py $(B)/3_place.def doc/figures/placed.png

# The project's test: sign-off's design and bench checks, the flow through
# placement with its own checks, equivalence, early sign-off and the
# floorplan check. Each step runs even after another fails.
CI_STEPS := ci-bench place equivalence early check-floorplan
ci-bench:
	signoff run signoff/albatross.toml --only lock,design,bench --out build/signoff/ci

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); result=PASS; \
	  else failed=$$((failed + 1)); result=FAIL; fi; \
	  echo "$$result $$step ($$(( $$(date +%s) - start )) s)"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
