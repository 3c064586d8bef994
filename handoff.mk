# Hand-off of the routed block to chip integration, and the checks of its views
# The Makefile includes this file after tools/tools.mk and checks.mk.

# The hand-off reads the final layout of HANDOFF_FROM and writes HANDOFF;
# VIEWS holds the committed copies of the abstract and the timing models.
HANDOFF_FROM ?= $(B)
HANDOFF ?= $(B)/handoff
HANDOFF_WORK ?= $(HANDOFF)_work
VIEWS ?= views
HANDOFF_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_SESSION = FLOW_BUILD=$(HANDOFF_FROM)

# The one layout is judged at two speed grades, which differ only in the
# clock periods. The timing models and the abstract come from the 90 MHz
# grade, which the layout is built for, and each grade has its own
# functional constraints and its own sign-off folder.
HANDOFF_GRADES = 90 75
GRADE_PERIOD_90 = 11.111
GRADE_PERIOD_75 = 13.333
GRADE_SIGNOFF_90 ?= build/signoff/$(DESIGN)-90
GRADE_SIGNOFF_75 ?= build/signoff/$(DESIGN)
VIEWS_GRADE = 90
HANDOFF_GRADE ?= $(VIEWS_GRADE)
HANDOFF_FUNC_SDC = $(HANDOFF)/albatross.func_$(HANDOFF_GRADE)mhz.sdc

# constraint files by name: func_90mhz, func_75mhz and shift
HANDOFF_CONSTRAINTS = $(foreach grade,$(HANDOFF_GRADES),func_$(grade)mhz) shift
constraint_mode = $(firstword $(subst _, ,$(1)))
constraint_period = $(GRADE_PERIOD_$(patsubst %mhz,%,$(word 2,$(subst _, ,$(1)))))

export LIB_tt_025C_1v80 = $(CELLS)/lib/sky130_fd_sc_hd__tt_025C_1v80.lib

# extraction rules of each corner: slow with maximum, fast with minimum wires
RC_RULES_ss_100C_1v60 = $(KIT)/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
RC_RULES_tt_025C_1v80 = $(KIT)/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre
RC_RULES_ff_n40C_1v95 = $(KIT)/libs.tech/openlane/rules.openrcx.sky130A.min.calibre

export HANDOFF_SPEF_ss_100C_1v60 = $(HANDOFF)/albatross.ss_100C_1v60.spef
export HANDOFF_SPEF_tt_025C_1v80 = $(HANDOFF)/albatross.tt_025C_1v80.spef
export HANDOFF_SPEF_ff_n40C_1v95 = $(HANDOFF)/albatross.ff_n40C_1v95.spef

# the committed views, which the checks read
export HANDOFF_LEF = $(VIEWS)/albatross.lef
export HANDOFF_MODEL_ss_100C_1v60 = $(VIEWS)/albatross.ss_100C_1v60.lib
export HANDOFF_MODEL_tt_025C_1v80 = $(VIEWS)/albatross.tt_025C_1v80.lib
export HANDOFF_MODEL_ff_n40C_1v95 = $(VIEWS)/albatross.ff_n40C_1v95.lib

HANDOFF_FILES = $(addprefix $(HANDOFF)/albatross.,gds lef v pg.v clocks.tsv \
  $(addsuffix .lib,$(HANDOFF_CORNERS)) $(addsuffix .spef,$(HANDOFF_CORNERS)) $(addsuffix .sdc,$(HANDOFF_CONSTRAINTS)))

.PHONY: handoff handoff-views check-handoff check-handoff-readback check-handoff-arcs check-handoff-pins \
  check-handoff-equivalence check-handoff-no512 handoff-faults $(foreach grade,$(HANDOFF_GRADES),check-handoff-readback-$(grade))
handoff: $(HANDOFF_FILES)

# Stamps of the pattern rules stay, so that a stage redoes on a change alone.
.SECONDARY: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/corner.$(corner).stamp $(HANDOFF_WORK)/extract.$(corner).stamp) \
  $(foreach name,$(HANDOFF_CONSTRAINTS),$(HANDOFF_WORK)/sdc.$(name).stamp)

# GDS as sign-off reads it
$(HANDOFF_WORK)/gds.stamp: $(HANDOFF_FROM)/final.gds FORCE
	@$(STAMP) $@ $(HANDOFF_FROM)/final.gds
$(HANDOFF)/albatross.gds: $(HANDOFF_WORK)/gds.stamp
	mkdir -p $(HANDOFF)
	cp $(HANDOFF_FROM)/final.gds $@

# abstract and netlists
$(HANDOFF_WORK)/abstract.stamp: $(HANDOFF_FROM)/final.def FORCE
	@$(STAMP) $@ $(HANDOFF_FROM)/final.odb $(FLOW_LIB) flow/albatross/handoff_abstract.tcl scripts/handoff_views.py
$(HANDOFF)/albatross.lef $(HANDOFF)/albatross.v $(HANDOFF)/albatross.pg.v &: $(HANDOFF_WORK)/abstract.stamp
	mkdir -p $(HANDOFF) $(HANDOFF_WORK)/logs
	$(HANDOFF_SESSION) HANDOFF_RAW_LEF=$(HANDOFF_WORK)/albatross.raw.lef HANDOFF_STRAPS=$(HANDOFF_WORK)/straps.tsv \
	  HANDOFF_NETLIST=$(HANDOFF)/albatross.v HANDOFF_POWER_NETLIST=$(HANDOFF)/albatross.pg.v \
	  $(call run_layout,flow/albatross/handoff_abstract.tcl,$(HANDOFF_WORK)/logs/abstract.log)
	$(PYTHON) scripts/handoff_views.py lef $(HANDOFF_WORK)/albatross.raw.lef --straps $(HANDOFF_WORK)/straps.tsv \
	  --generator "make handoff (flow/albatross/handoff_abstract.tcl, scripts/handoff_views.py) from the routed layout" \
	  --out $(HANDOFF)/albatross.lef

# The timing models come from a copy of the functional constraints without
# driving cells, since the model would count the clock port's driver into
# every arc.
$(HANDOFF_WORK)/func.views.sdc: constraints/func.sdc
	mkdir -p $(HANDOFF_WORK)
	test "$$(grep -c '^set_driving_cell' $<)" -eq 1 || { echo "$<: not one set_driving_cell line"; exit 1; }
	grep -v '^set_driving_cell' $< > $@

# Parasitics at each corner by OpenROAD's extraction, as sign-off extracts
# the layout. The layout tool's own extraction of the same rules gave the
# nets about a quarter more capacitance.
$(HANDOFF_WORK)/extract.%.stamp: $(HANDOFF_FROM)/final.def FORCE
	@$(STAMP) $@ $(HANDOFF_FROM)/final.def flow/lib/flow.tcl flow/albatross/extract.tcl \
	  $(TECH_LEF) $(CELL_LEF) $(MACRO_LEF) $(RC_RULES_$*)
$(HANDOFF)/albatross.%.spef: $(HANDOFF_WORK)/extract.%.stamp
	mkdir -p $(HANDOFF) $(HANDOFF_WORK)/logs
	EXTRACT_DEF=$(HANDOFF_FROM)/final.def EXTRACT_RULES=$(RC_RULES_$*) EXTRACT_SPEF=$@ \
	  $(call run_openroad,flow/albatross/extract.tcl,$(HANDOFF_WORK)/logs/extract.$*.log)
	sed -i 's/^\*DATE ".*"$$/*DATE ""/' $@

# The timing model at each corner, one session a corner: with several
# corners loaded, the model of a fast corner gets slow delays. The model is
# kept only where the session's log names the one cell library of its corner.
$(HANDOFF_WORK)/corner.%.stamp: $(HANDOFF_FROM)/final.def $(HANDOFF_WORK)/func.views.sdc $(HANDOFF)/albatross.%.spef FORCE
	@$(STAMP) $@ $(HANDOFF_FROM)/final.odb $(FLOW_LIB) flow/albatross/handoff_corner.tcl scripts/handoff_views.py \
	  $(HANDOFF_WORK)/func.views.sdc $(LIB_$*) $(MACRO_LIB) $(HANDOFF_SPEF_$*) \
	  --value CORE_PERIOD=$(GRADE_PERIOD_$(VIEWS_GRADE))
$(HANDOFF)/albatross.%.lib: $(HANDOFF_WORK)/corner.%.stamp
	mkdir -p $(HANDOFF) $(HANDOFF_WORK)/logs
	$(HANDOFF_SESSION) CORE_PERIOD=$(GRADE_PERIOD_$(VIEWS_GRADE)) HANDOFF_CORNER=$* HANDOFF_SPEF=$(HANDOFF_SPEF_$*) \
	  HANDOFF_VIEW_SDC=$(HANDOFF_WORK)/func.views.sdc HANDOFF_LIB=$(HANDOFF_WORK)/albatross.$*.raw.lib \
	  HANDOFF_ARRIVAL=$(HANDOFF_WORK)/clocks.$*.tsv \
	  $(call run_layout,flow/albatross/handoff_corner.tcl,$(HANDOFF_WORK)/logs/corner.$*.log)
	$(PYTHON) scripts/handoff_views.py lib $(HANDOFF_WORK)/albatross.$*.raw.lib --cell albatross \
	  --session-log $(HANDOFF_WORK)/logs/corner.$*.log --library $(basename $(notdir $(LIB_$*))) \
	  --generator "make handoff (flow/albatross/extract.tcl, handoff_corner.tcl, scripts/handoff_views.py) from the routed layout and OpenROAD's extraction at $*" \
	  --out $(HANDOFF)/albatross.$*.lib

# Each tree's mean arrival at the registers and the arrival at its reference
# register, without a driver at the clock port as in the timing models.
$(HANDOFF)/albatross.clocks.tsv: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/albatross.$(corner).lib)
	printf 'corner\tclock\treference_pin\tmean_ns\tearly_ns\tlate_ns\n' > $@
	cat $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/clocks.$(corner).tsv) >> $@

# Constraints of each mode, every budget resolved on the layout at all three
# corners. The functional mode gets one file a grade, each with its own
# CORE_PERIOD.
$(HANDOFF_WORK)/sdc.%.stamp: $(HANDOFF_FROM)/final.def $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/albatross.$(corner).lib) FORCE
	@$(STAMP) $@ $(HANDOFF_FROM)/final.odb $(FLOW_LIB) flow/albatross/handoff_sdc.tcl scripts/handoff_views.py \
	  constraints/$(call constraint_mode,$*).sdc $(foreach corner,$(HANDOFF_CORNERS),$(LIB_$(corner)) $(HANDOFF_SPEF_$(corner))) \
	  $(MACRO_LIB) $(if $(call constraint_period,$*),--value CORE_PERIOD=$(call constraint_period,$*))
$(HANDOFF)/albatross.%.sdc: $(HANDOFF_WORK)/sdc.%.stamp
	$(HANDOFF_SESSION) $(if $(call constraint_period,$*),CORE_PERIOD=$(call constraint_period,$*)) \
	  HANDOFF_MODE_SDC=constraints/$(call constraint_mode,$*).sdc HANDOFF_SDC=$(HANDOFF_WORK)/albatross.$*.raw.sdc \
	  $(call run_layout,flow/albatross/handoff_sdc.tcl,$(HANDOFF_WORK)/logs/sdc.$*.log)
	$(PYTHON) scripts/handoff_views.py sdc $(HANDOFF_WORK)/albatross.$*.raw.sdc --mode $(call constraint_mode,$*) \
	  $(if $(call constraint_period,$*),--period $(call constraint_period,$*)) \
	  --generator "make handoff (flow/albatross/handoff_sdc.tcl, scripts/handoff_views.py) from constraints/$(call constraint_mode,$*).sdc on the routed layout" \
	  --out $@

# copies of the abstract and the timing models to commit
handoff-views: $(HANDOFF)/albatross.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/albatross.$(corner).lib)
	mkdir -p $(VIEWS)
	cp $^ $(VIEWS)/

# checks of the views
check-handoff: check-handoff-readback check-handoff-arcs check-handoff-pins check-handoff-equivalence check-handoff-no512

# Outline, pins, pin shapes and their order along each edge of the new
# abstract against release 1.2's committed one, and once against a copy of
# the new abstract with one pin moved by 10 um.
ABSTRACT_REFERENCE := tests/cases/release_1_2/albatross.lef
ABSTRACT_FAULT := $(CHECKS)/abstract_fault
.PHONY: check-abstract check-abstract-fault
ABSTRACT_FLAGS ?=
check-abstract: $(B)/handoff/albatross.lef
	$(PYTHON) scripts/check_abstract.py $< --reference $(ABSTRACT_REFERENCE) $(ABSTRACT_FLAGS)
check-abstract-fault: $(B)/handoff/albatross.lef
	mkdir -p $(ABSTRACT_FAULT)
	awk '$$1 == "PIN" && $$2 == "axil_clk" { pin = 1 } pin && $$1 == "RECT" { $$3 += 10; $$5 += 10; pin = 0 } 1' $< > $(ABSTRACT_FAULT)/albatross.lef
	$(call expect_failure,$(PYTHON) scripts/check_abstract.py $(ABSTRACT_FAULT)/albatross.lef --reference $(ABSTRACT_REFERENCE) $(ABSTRACT_FLAGS),pin axil_clk moved)

# Read-back: a top places the abstract and times the block's ports from the
# model of every corner that ships, with the specification's budgets. The
# same netlist, parasitics and constraints timed flat in sign-off's timer,
# and sign-off's own netlist, parasitics and constraints timed there too,
# stand beside it at each corner; the flat timing must lie within 20 ps of
# sign-off on each port's own worst path. The flat sessions also show that
# the constraints of both modes read on the netlist alone, with nothing left
# unmatched. Each grade is read back with its own functional constraints
# against its own sign-off folder of the same layout, HANDOFF_SIGNOFF.
READBACK = $(HANDOFF_WORK)/readback_$(HANDOFF_GRADE)mhz
HANDOFF_SIGNOFF = $(GRADE_SIGNOFF_$(HANDOFF_GRADE))
define handoff_top_session
	$(PYTHON) scripts/handoff_top.py sdc $(HANDOFF_FUNC_SDC) --clocks $(HANDOFF)/albatross.clocks.tsv \
	  --corner $(2) --generator "make check-handoff-readback (scripts/handoff_top.py)" --out $(1)/top.$(2).sdc
	HANDOFF_CORNER=$(2) HANDOFF_TOP=$(1)/top.v HANDOFF_TOP_SDC=$(1)/top.$(2).sdc HANDOFF_SLACK=$(1)/top.$(2).tsv $(3) \
	  $(call run_layout,flow/albatross/handoff_readback.tcl,$(1)/top.$(2).log)
endef
define handoff_flat_session
	HANDOFF_CORNER=$(2) HANDOFF_NETLIST=$(HANDOFF)/albatross.v HANDOFF_SPEF=$(or $(4),$(HANDOFF_SPEF_$(2))) \
	  HANDOFF_SDC=$(if $(filter func,$(3)),$(HANDOFF_FUNC_SDC),$(HANDOFF)/albatross.$(3).sdc) HANDOFF_PATHS=$(1)/$(3).$(2).tsv \
	  $(call run_openroad,flow/albatross/handoff_flat.tcl,$(1)/$(3).$(2).log)
endef
define handoff_signoff_session
	HANDOFF_CORNER=$(2) HANDOFF_NETLIST=$(HANDOFF_SIGNOFF)/layout/final.v HANDOFF_SPEF=$(HANDOFF_SIGNOFF)/parasitics/$(2).spef \
	  HANDOFF_SDC=$(HANDOFF_SIGNOFF)/timing/func/$(2)/effective.sdc HANDOFF_SDC_UNITS="-time ns -capacitance fF" \
	  HANDOFF_PATHS=$(1)/signoff.$(2).tsv \
	  $(call run_openroad,flow/albatross/handoff_flat.tcl,$(1)/signoff.$(2).log)
endef
# one session a corner, each on lines of its own
define newline


endef
handoff_each_corner = $(foreach corner,$(HANDOFF_CORNERS),$(call $(1),$(READBACK),$(corner),$(2))$(newline))

READBACK_COMPARE = $(PYTHON) scripts/handoff_readback.py --signoff $(HANDOFF_SIGNOFF)/timing/func \
  --retimed $(foreach corner,$(HANDOFF_CORNERS),$(READBACK)/signoff.$(corner).tsv)
READBACK_GRADES = $(foreach grade,$(HANDOFF_GRADES),check-handoff-readback-$(grade))
$(foreach grade,$(HANDOFF_GRADES),$(eval check-handoff-readback-$(grade): override HANDOFF_GRADE = $(grade)))
check-handoff-readback: $(READBACK_GRADES)
$(READBACK_GRADES): $(HANDOFF_FILES) $(HANDOFF_LEF) $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_MODEL_$(corner)))
	@test -d $(HANDOFF_SIGNOFF)/timing/func || { echo "$(HANDOFF_SIGNOFF): no sign-off timing of the $(HANDOFF_GRADE) MHz grade"; exit 1; }
	mkdir -p $(READBACK)
	$(PYTHON) scripts/handoff_top.py verilog $(HANDOFF)/albatross.v --generator "make check-handoff-readback (scripts/handoff_top.py)" \
	  --out $(READBACK)/top.v
	$(call handoff_each_corner,handoff_top_session)
	$(call handoff_each_corner,handoff_flat_session,func)
	$(call handoff_flat_session,$(READBACK),ss_100C_1v60,shift)
	$(call handoff_each_corner,handoff_signoff_session)
	$(READBACK_COMPARE) --corners $(HANDOFF_CORNERS) --top $(foreach corner,$(HANDOFF_CORNERS),$(READBACK)/top.$(corner).tsv) \
	  --flat $(foreach corner,$(HANDOFF_CORNERS),$(READBACK)/func.$(corner).tsv) --table $(READBACK)/slack.txt

# timing arcs of every signal port in each model, against each grade's constraints
HANDOFF_LEVEL ?= signoff/$(DESIGN).toml
handoff_arcs = $(PYTHON) scripts/check_handoff_arcs.py --sdc $(HANDOFF)/albatross.func_$(1)mhz.sdc --netlist $(HANDOFF)/albatross.v \
  --signoff $(HANDOFF_LEVEL) --held 'scan_out*' --reset core_rst_n=core_clk --reset axil_rst_n=axil_clk
HANDOFF_ARCS = $(call handoff_arcs,$(HANDOFF_GRADE))
check-handoff-arcs: $(HANDOFF_FILES)
	$(foreach grade,$(HANDOFF_GRADES),$(call handoff_arcs,$(grade)) $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_MODEL_$(corner)))$(newline))

# the abstract's pins against the netlist's ports and the layout's pins
HANDOFF_PINS = $(PYTHON) scripts/check_handoff_pins.py --netlist $(HANDOFF)/albatross.pg.v --def $(HANDOFF_FROM)/final.def
check-handoff-pins: $(HANDOFF_FILES)
	$(HANDOFF_PINS) $(HANDOFF_LEF)

# The netlist with supply pins against the RTL, with scan_en at 0, as CI
# proves the placed netlist; the stages are those of the layout's synthesis.
HANDOFF_PROOF_NETLIST ?= $(HANDOFF)/albatross.pg.v
HANDOFF_PROOF_FOLDER ?= $(HANDOFF_WORK)
check-handoff-equivalence: SYNTH_STAGES = $(HANDOFF_FROM)/synth_stages
check-handoff-equivalence: EQ_DIR = $(if $(realpath $(HANDOFF_PROOF_FOLDER)),$(realpath $(HANDOFF_PROOF_FOLDER))/equivalence,$(error no folder $(HANDOFF_PROOF_FOLDER)))
check-handoff-equivalence: $(HANDOFF_FILES)
	$(call run_equivalence,$(HANDOFF_PROOF_NETLIST) --drop-supplies)

# no 512x32 macro in the hand-off or the committed views
HANDOFF_NO512 = $(PYTHON) scripts/check_no_512.py --design $(DESIGN) --build $(HANDOFF_FROM)
check-handoff-no512: $(HANDOFF_FILES)
	$(HANDOFF_NO512) --views $(HANDOFF) --views $(VIEWS)

# Each check of the views once on a bad input: a setup check 8 ns later in
# the slow model and another in the typical one, one port's net half as
# heavy again in the slow parasitics, the fast model taken from a session
# with all three corners loaded (that of the constraints), a dropped arc, a
# pin on the wrong edge, a 512x32 macro in the hand-off netlist and a gate of
# another function in the netlist with supply pins. The target passes only
# when every check fails for the reason its fault plants.
HANDOFF_FAULTS ?= $(FAULTS)/handoff
HANDOFF_FAULT_PROOF = $(MAKE) --no-print-directory check-handoff-equivalence \
  HANDOFF_PROOF_NETLIST=$(HANDOFF_FAULTS)/other_gate/albatross.pg.v HANDOFF_PROOF_FOLDER=$(HANDOFF_FAULTS)/other_gate
handoff-faults: check-handoff-readback
	mkdir -p $(addprefix $(HANDOFF_FAULTS)/,late_setup late_setup_typical heavy_net all_corners dropped_arc moved_pin wide_macro other_gate)
	$(PYTHON) tests/faults/handoff_faults.py late-setup $(HANDOFF_MODEL_ss_100C_1v60) 's_tile_tdata[8]' --add 8.0 \
	  --out $(HANDOFF_FAULTS)/late_setup/albatross.ss_100C_1v60.lib
	cp $(READBACK)/top.v $(HANDOFF_FAULTS)/late_setup/top.v
	$(call handoff_top_session,$(HANDOFF_FAULTS)/late_setup,ss_100C_1v60,HANDOFF_MODEL_ss_100C_1v60=$(HANDOFF_FAULTS)/late_setup/albatross.ss_100C_1v60.lib)
	$(call expect_failure,$(READBACK_COMPARE) --top $(HANDOFF_FAULTS)/late_setup/top.ss_100C_1v60.tsv --flat $(READBACK)/func.ss_100C_1v60.tsv,s_tile_tdata\[8\] misses its setup budget)
	$(PYTHON) tests/faults/handoff_faults.py late-setup $(HANDOFF_MODEL_tt_025C_1v80) 's_tile_tdata[21]' --add 8.0 \
	  --out $(HANDOFF_FAULTS)/late_setup_typical/albatross.tt_025C_1v80.lib
	cp $(READBACK)/top.v $(HANDOFF_FAULTS)/late_setup_typical/top.v
	$(call handoff_top_session,$(HANDOFF_FAULTS)/late_setup_typical,tt_025C_1v80,HANDOFF_MODEL_tt_025C_1v80=$(HANDOFF_FAULTS)/late_setup_typical/albatross.tt_025C_1v80.lib)
	$(call expect_failure,$(READBACK_COMPARE) --top $(HANDOFF_FAULTS)/late_setup_typical/top.tt_025C_1v80.tsv --flat $(READBACK)/func.tt_025C_1v80.tsv,s_tile_tdata\[21\] misses its setup budget at tt_025C_1v80)
	$(PYTHON) tests/faults/handoff_faults.py heavy-net $(HANDOFF_SPEF_ss_100C_1v60) 's_axil_rdata[27]' --scale 1.5 \
	  --out $(HANDOFF_FAULTS)/heavy_net/albatross.ss_100C_1v60.spef
	$(call handoff_flat_session,$(HANDOFF_FAULTS)/heavy_net,ss_100C_1v60,func,$(HANDOFF_FAULTS)/heavy_net/albatross.ss_100C_1v60.spef)
	$(call expect_failure,$(READBACK_COMPARE) --top $(READBACK)/top.ss_100C_1v60.tsv --flat $(HANDOFF_FAULTS)/heavy_net/func.ss_100C_1v60.tsv,s_axil_rdata\[27\] setup at ss_100C_1v60: the flat timing)
	$(call expect_failure,$(PYTHON) scripts/handoff_views.py lib $(HANDOFF_WORK)/albatross.ff_n40C_1v95.raw.lib --cell albatross \
	  --session-log $(HANDOFF_WORK)/logs/sdc.func_$(VIEWS_GRADE)mhz.log --library $(basename $(notdir $(LIB_ff_n40C_1v95))) \
	  --generator handoff-faults --out $(HANDOFF_FAULTS)/all_corners/albatross.ff_n40C_1v95.lib,the session holds the cell libraries)
	$(PYTHON) tests/faults/handoff_faults.py dropped-arc $(HANDOFF_MODEL_ff_n40C_1v95) s_tile_tvalid hold_rising \
	  --out $(HANDOFF_FAULTS)/dropped_arc/albatross.ff_n40C_1v95.lib
	$(call expect_failure,$(HANDOFF_ARCS) $(HANDOFF_FAULTS)/dropped_arc/albatross.ff_n40C_1v95.lib,s_tile_tvalid has no hold_rising arc to core_clk)
	$(PYTHON) tests/faults/handoff_faults.py moved-pin $(HANDOFF_LEF) m_res_tvalid --out $(HANDOFF_FAULTS)/moved_pin/albatross.lef
	$(call expect_failure,$(HANDOFF_PINS) $(HANDOFF_FAULTS)/moved_pin/albatross.lef,m_res_tvalid lies on the north edge)
	$(PYTHON) tests/faults/make_faults.py wide-macro --netlist $(HANDOFF)/albatross.v --out $(HANDOFF_FAULTS)/wide_macro
	$(call expect_failure,$(HANDOFF_NO512) --views $(HANDOFF_FAULTS)/wide_macro,found .*32x512)
	$(PYTHON) tests/faults/handoff_faults.py other-gate $(HANDOFF)/albatross.pg.v --out $(HANDOFF_FAULTS)/other_gate/albatross.pg.v
	$(call expect_failure,$(HANDOFF_FAULT_PROOF),equivalence: exit 1)

# Worst setup and hold slack of the paths between the two clocks at the slow
# and fast corners, on the hand-off netlist, parasitics and constraints. A
# skew between the clock ports moves these slacks one for one.
CLOCK_RELATION := $(HANDOFF)/albatross.clock_relation.tsv
.PHONY: clock-relation
clock-relation: $(HANDOFF_FILES)
	printf 'corner\tfrom\tto\tcheck\tslack_ns\tendpoint\n' > $(CLOCK_RELATION)
	for corner in ss_100C_1v60 ff_n40C_1v95; do \
	  spef=$(HANDOFF)/albatross.$$corner.spef; \
	  $(MAKE) --no-print-directory clock-relation-corner CORNER=$$corner SPEF=$$spef || exit 1; \
	  cat $(HANDOFF_WORK)/clock_relation.$$corner.tsv >> $(CLOCK_RELATION); \
	done
	cat $(CLOCK_RELATION)

.PHONY: clock-relation-corner
clock-relation-corner:
	mkdir -p $(HANDOFF_WORK)/logs
	HANDOFF_CORNER=$(CORNER) HANDOFF_NETLIST=$(HANDOFF)/albatross.v HANDOFF_SPEF=$(SPEF) HANDOFF_SDC=$(HANDOFF_FUNC_SDC) \
	  CLOCK_RELATION=$(HANDOFF_WORK)/clock_relation.$(CORNER).tsv \
	  $(call run_layout,flow/albatross/clock_relation.tcl,$(HANDOFF_WORK)/logs/clock_relation.$(CORNER).log)
