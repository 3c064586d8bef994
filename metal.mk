# Release 3.1: revision 0x02 of the release 3.0 layout, changed in metal alone
# The Makefile includes this file after the other makefiles.

M1 := build/albatross_m1
M1_RTL_PATCH := eco/pairing_fix.patch
M1_BENCH_PATCH ?= eco/pairing_fix_bench.patch
M1_PAIRING_RUN ?= +test=pairing
BASE_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
M1_FILES := $(patsubst rtl/%,$(M1)/rtl/%,$(BASE_FILES))
M1_BENCH := $(M1)/tb/albatross_tb.sv
M1_DESIGNS := $(M1)/design.json $(M1)/design_90.json

# The routed base is read and never made here: its stages belong to the
# release 3.0 flow and must not run again under the fix.
base_present = for file in $(1); do test -f $$file || { echo "no routed base $$file; build it with the release 3.0 flow"; exit 1; }; done

.PHONY: m1-sources m1-synth metal-fix handoff-m1 handoff-views-m1 check-handoff-m1 xor-m1 xor-builds xor-fault
m1-sources: $(M1_DESIGNS) $(M1_FILES) $(M1_BENCH)

# patched copies of the RTL and the bench, and their design files
# M1_RTL_FAULT names a further patch of the RTL copy, for sign-off's faults.
M1_DESIGN_JSON = $(PYTHON) -c 'import json, sys; \
  source, target, folder, run = sys.argv[1:]; design = json.load(open(source)); \
  design["files"] = [name.replace("rtl/", folder + "/rtl/", 1) for name in design["files"]]; \
  design["bench"]["files"] = [name.replace("tb/", folder + "/tb/", 1) for name in design["bench"]["files"]]; \
  design["bench"]["plusargs"].append(run); \
  open(target, "w").write(json.dumps(design, indent=2) + "\n")' $(1) $(2) $(M1) '$(M1_PAIRING_RUN)'

$(M1)/sources.stamp: FORCE
	@$(STAMP) $@ design.json design_90.json $(BASE_FILES) tb/albatross_tb.sv $(M1_RTL_PATCH) $(M1_BENCH_PATCH) \
	  $(M1_RTL_FAULT) metal.mk --value "PAIRING_RUN=$(M1_PAIRING_RUN)"
$(M1_DESIGNS) $(M1_FILES) $(M1_BENCH) &: $(M1)/sources.stamp
	rm -rf $(M1)/rtl $(M1)/tb $(M1_DESIGNS)
	mkdir -p $(M1)/rtl $(M1)/tb
	cp $(BASE_FILES) $(M1)/rtl/
	cp tb/albatross_tb.sv $(M1)/tb/
	patch -p1 -s --no-backup-if-mismatch -d $(M1)/rtl < $(M1_RTL_PATCH)
	patch -p1 -s --no-backup-if-mismatch -d $(M1)/tb < $(M1_BENCH_PATCH)
	$(if $(M1_RTL_FAULT),patch -p1 -s --no-backup-if-mismatch -d $(M1)/rtl < $(M1_RTL_FAULT))
	$(call M1_DESIGN_JSON,design.json,$(M1)/design.json)
	$(call M1_DESIGN_JSON,design_90.json,$(M1)/design_90.json)

# Synthesis of the patched RTL, as the base's synthesis with the same script,
# constraints, libraries and period. Sign-off proves the fixed netlist
# against it. The macro's run-time views are the base's.
$(M1)/synth.stamp: $(M1_FILES) FORCE
	@test -f $(MACRO_LIB) || { echo "no macro views $(MACRO_LIB); make views first"; exit 1; }
	@$(STAMP) $@ $(M1_FILES) $(SYNTH_SDC) $(SYNTH_SCRIPT) $(MACRO_LIB) --value "DONT_USE=$(DONT_USE)" $(PERIOD_VALUE)
$(M1)/synth.v: DESIGN_FILES := $(M1_FILES)
$(M1)/synth.v: SYNTH_NETLIST := $(M1)/synth.v
$(M1)/synth.v: SYNTH_STAGES := $(M1)/synth_stages
$(M1)/synth.v: SYNTH_REPORTS := $(M1)/reports/synth
$(M1)/synth.v: $(M1)/synth.stamp
	$(run_synthesis)
	$(PYTHON) scripts/cell_count.py $@ --lib $(LIB_SLOW) --macro-lef $(MACRO_LEF) > $(M1)/reports/synth/count.txt
	cat $(M1)/reports/synth/count.txt
m1-synth: $(M1)/synth.v

# The metal fix on the routed base, beside the flow on cores of its own.
# Its thread and core variables are apart from the rehearsal's METAL_THREADS
# and METAL_CPUS, whose defaults stay as they were. The fixed layout keeps
# the base's wire values, which the hand-off sessions read from its folder.
METAL_FIX_SCRIPT := flow/albatross/metal_fix.tcl
METAL_FIX_THREADS ?= 4
METAL_FIX_CPUS ?= 8-11
M1_LAYOUT := $(addprefix $(M1)/,final.odb final.def final.v final.pg.v final.spef base.spef wire_rc.tcl)
$(M1)/metal_fix.stamp: FORCE
	@$(call base_present,$(B)/final.odb $(B)/wire_rc.tcl)
	@$(STAMP) $@ $(B)/final.odb $(B)/final.def $(B)/wire_rc.tcl $(METAL_FIX_SCRIPT) scripts/def_compare.py $(FLOW_LIB) \
	  $(FLOW_SDC) constraints/shift.sdc $(RC_RULES) $(PERIOD_VALUE)
$(M1_LAYOUT) $(M1)/final.gds: PIN := taskset -c $(METAL_FIX_CPUS)
$(M1_LAYOUT): FLOW_THREADS := $(METAL_FIX_THREADS)
$(M1_LAYOUT) &: $(M1)/metal_fix.stamp
	mkdir -p $(M1)/logs
	rm -f $(M1_LAYOUT)
	METAL_OUT=$(M1) $(call run_layout,$(METAL_FIX_SCRIPT),$(M1)/logs/metal_fix.log)
	$(PYTHON) scripts/def_compare.py $(B)/final.def $(M1)/final.def --nets $(M1)/reports/nets.txt \
	  > $(M1)/reports/def_compare.txt || { cat $(M1)/reports/def_compare.txt; rm -f $(M1_LAYOUT); exit 1; }
	cat $(M1)/reports/def_compare.txt
	cp $(B)/wire_rc.tcl $(M1)/wire_rc.tcl

$(M1)/gds.stamp: $(M1)/final.def FORCE
	@$(STAMP) $@ $(M1)/final.def scripts/gds_merge.py $(TECH_LEF) $(CELL_LEF) $(MACRO_LEF) $(CELL_GDS) $(SRAM_GDS) $(KIT_MAP)
$(M1)/final.gds: $(M1)/gds.stamp
	$(PIN) $${PYTHON_EXE:-python3} scripts/gds_merge.py $(M1)/final.def $@ --lef $(TECH_LEF) --lef $(CELL_LEF) \
	  --lef $(MACRO_LEF) --gds $(CELL_GDS) --gds $(SRAM_GDS) --map $(KIT_MAP) > $(M1)/logs/gds.log 2>&1 \
	  || { cat $(M1)/logs/gds.log; exit 1; }
	cat $(M1)/logs/gds.log
metal-fix: $(M1)/final.gds

# levels of the fixed layout, with their own checks at each grade
M1_LEVELS := albatross_90_m1 albatross_m1
LEVEL_OUT_albatross_90_m1 := build/signoff/albatross-90-m1
LEVEL_OUT_albatross_m1 := build/signoff/albatross-m1
LEVEL_CHECKS_albatross_90_m1 := SIGNOFF_OUT=$(LEVEL_OUT_albatross_90_m1) GRADE_PERIOD=11.111 RESET_POWER_MAX_MW=42 \
  TREES=build/trees/albatross-90-m1 TREE_ONLY=reset_assert_slack,axil_reset_assert_slack INTERCLOCK=build/checks/interclock/albatross-90-m1 \
  RESET_POWER=build/checks/reset_power/albatross-90-m1 RESET_POWER_FROM=$(M1)
LEVEL_CHECKS_albatross_m1 := SIGNOFF_OUT=$(LEVEL_OUT_albatross_m1) GRADE_PERIOD=13.333 RESET_POWER_MAX_MW=35 \
  TREES=build/trees/albatross-m1 INTERCLOCK=build/checks/interclock/albatross-m1 \
  RESET_POWER=build/checks/reset_power/albatross-m1 RESET_POWER_FROM=$(M1)

# The reset power session reads $(B)/final.def. RESET_POWER_FROM points that
# one target at the fixed layout; the override is private, so that the
# base's own rules among its prerequisites keep the base's folder.
ifneq ($(RESET_POWER_FROM),)
reset-power: private B := $(RESET_POWER_FROM)
endif

# hand-off views of the fixed layout, read back at both grades against the
# fixed levels' sign-off
M1_VIEWS := views/m1
M1_HANDOFF := HANDOFF_FROM=$(M1) HANDOFF=$(M1)/handoff VIEWS=$(M1_VIEWS) HANDOFF_LEVEL=signoff/albatross_m1.toml \
  GRADE_SIGNOFF_90=$(LEVEL_OUT_albatross_90_m1) GRADE_SIGNOFF_75=$(LEVEL_OUT_albatross_m1) DESIGN_FILES="$(M1_FILES)"
handoff-m1: $(M1)/final.gds $(M1)/synth.v
	$(MAKE) --no-print-directory handoff $(M1_HANDOFF)
handoff-views-m1: handoff-m1
	$(MAKE) --no-print-directory handoff-views $(M1_HANDOFF)
check-handoff-m1: m1-sources
	$(MAKE) --no-print-directory check-handoff $(M1_HANDOFF)

# checks made once on the fixed layout
M1_ONCE_CHECKS := check-scan check-revision check-spares-routed check-handoff-m1
M1_ONCE_VARIABLES := SCAN_NETLIST=$(M1)/final.v REVISION_NETLIST=$(M1)/final.v REVISION=0x02 SPARE_ROUTED_DEF=$(M1)/final.def \
  SPARE_USED=$(M1)/reports/spares_used.txt

# Layer-by-layer XOR of two layouts. The fixed layout may differ from the
# base in metal and vias alone.
XOR := build/checks/xor
XOR_CPUS ?= 8-11
XOR_WORKERS ?= 4
XOR_RUN = taskset -c $(XOR_CPUS) $${PYTHON_EXE:-python3} scripts/gds_xor.py --workers $(XOR_WORKERS)
xor-m1: $(M1)/final.gds
	@$(call base_present,$(B)/final.gds)
	mkdir -p $(XOR)
	$(XOR_RUN) $(B)/final.gds $(M1)/final.gds --allow-metal-only --require-change --report $(XOR)/m1.txt

# Two builds of the same layout, such as a release clone's and this tree's,
# must not differ at all.
XOR_FIRST ?= $(B)/final.gds
XOR_SECOND ?=
xor-builds:
	@test -n "$(XOR_SECOND)" || { echo "name the second GDS with XOR_SECOND="; exit 1; }
	mkdir -p $(XOR)
	$(XOR_RUN) $(XOR_FIRST) $(XOR_SECOND) --report $(XOR)/builds.txt

# The metal-only XOR once on copies of the fixed layout with a square of
# poly added and with one buffer moved by 1 um, and the XOR of two builds
# once on the fixed layout against the base: each must fail.
XOR_FAULTS := $(XOR)/faults
XOR_FAULT_EDIT = taskset -c $(XOR_CPUS) $${PYTHON_EXE:-python3} -c 'import sys, klayout.db as db; \
  layout = db.Layout(); layout.read(sys.argv[1]); top = layout.top_cell(); $(2); layout.write(sys.argv[2])' \
  $(M1)/final.gds $(XOR_FAULTS)/$(1).gds
XOR_ADD_POLY = top.shapes(layout.layer(66, 20)).insert(db.Box(2000000, 500000, 2001000, 501000))
XOR_MOVE_BUFFER = min((inst for inst in top.each_inst() if inst.cell.name == "sky130_fd_sc_hd__buf_4"), \
  key=lambda inst: (inst.trans.disp.x, inst.trans.disp.y)).transform(db.Trans(db.Vector(1000, 0)))
xor-fault: $(M1)/final.gds
	@$(call base_present,$(B)/final.gds)
	mkdir -p $(XOR_FAULTS)
	$(call XOR_FAULT_EDIT,poly,$(XOR_ADD_POLY))
	$(call XOR_FAULT_EDIT,moved,$(XOR_MOVE_BUFFER))
	$(call expect_failure,$(XOR_RUN) $(B)/final.gds $(XOR_FAULTS)/poly.gds --allow-metal-only,FAIL 1 layers other than metal and via differ: 66/20 poly)
	$(call expect_failure,$(XOR_RUN) $(B)/final.gds $(XOR_FAULTS)/moved.gds --allow-metal-only,FAIL [0-9]* layers other than metal and via differ: .*65/20 diff)
	$(call expect_failure,$(XOR_RUN) $(B)/final.gds $(M1)/final.gds,FAIL [0-9]* layers differ)
