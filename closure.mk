# Reports for the closure record of the signed-off layout

CLOSURE := build/closure
CLOSURE_SIGNOFF ?= build/signoff/$(DESIGN)
CLOSURE_TIMING ?= $(CLOSURE_SIGNOFF)/timing
CLOSURE_REPORT ?= $(CLOSURE_SIGNOFF)/report.json
CLOSURE_CORNER ?= ss_100C_1v60
export CLOSURE_SPEF ?= $(CLOSURE_SIGNOFF)/parasitics/$(CLOSURE_CORNER).spef
CLOSURE_DEF ?= $(B)/final.def
export CLOSURE_LAYOUT ?= $(CLOSURE_DEF)
CLOSURE_MACRO_LEF ?= $(MACRO_LEF)
CLOSURE_PATHS ?= 5
CLOSURE_MACROS ?= 10

# The reports run beside the flow, on a core of their own.
CLOSURE_CPUS ?= 14
CLOSURE_THREADS ?= 2
CLOSURE_PIN := taskset -c $(CLOSURE_CPUS)

.PHONY: closure closure-pins closure-paths closure-paths-fault closure-sram-slew closure-sram-slew-fault closure-macros
closure: closure-paths closure-sram-slew closure-macros closure-pins

# worst setup paths at the slow corner and hold paths at the fast one, in both modes
CLOSURE_PATH_SETS := func:ss_100C_1v60:setup shift:ss_100C_1v60:setup func:ff_n40C_1v95:hold shift:ff_n40C_1v95:hold
closure-paths:
	mkdir -p $(CLOSURE)
	: > $(CLOSURE)/paths.rst.part
	for set in $(CLOSURE_PATH_SETS); do \
	  IFS=: read mode corner check <<< "$$set"; \
	  $(CLOSURE_PIN) $(PYTHON) scripts/closure_paths.py $(CLOSURE_TIMING) --mode $$mode --corner $$corner \
	    --check $$check --count $(CLOSURE_PATHS) >> $(CLOSURE)/paths.rst.part || exit 1; \
	  echo >> $(CLOSURE)/paths.rst.part; \
	done
	mv $(CLOSURE)/paths.rst.part $(CLOSURE)/paths.rst
	cat $(CLOSURE)/paths.rst

# The path report once on each bad copy of the func setup report (cut before
# its last slack line, one delay changed, its worst path taken out, a zero
# pessimism credit line taken out, the first nonzero credit blanked) and once
# asked for more paths than the report holds.
CLOSURE_FAULTS := $(CLOSURE)/faults
CLOSURE_FAULT_SOURCE := $(CLOSURE_TIMING)/func/ss_100C_1v60
CLOSURE_FAULT_RUN = $(CLOSURE_PIN) $(PYTHON) scripts/closure_paths.py $(CLOSURE_FAULTS)/$(1) --mode func \
  --corner ss_100C_1v60 --check setup --count $(CLOSURE_PATHS)
closure-paths-fault:
	for fault in cut edited no_worst no_credit blank_credit; do \
	  mkdir -p $(CLOSURE_FAULTS)/$$fault/func/ss_100C_1v60; \
	  cp $(CLOSURE_FAULT_SOURCE)/sta.tsv $(CLOSURE_FAULTS)/$$fault/func/ss_100C_1v60/; \
	done
	last=$$(grep -n 'slack (' $(CLOSURE_FAULT_SOURCE)/setup.rpt | tail -1 | cut -d: -f1); \
	  head -n $$((last - 1)) $(CLOSURE_FAULT_SOURCE)/setup.rpt > $(CLOSURE_FAULTS)/cut/func/ss_100C_1v60/setup.rpt
	awk '!done && $$6 ~ /^[v^]$$/ && $$4 ~ /^[0-9]+\.[0-9]+$$/ { $$4 = sprintf("%.4f", $$4 + 0.1); done = 1 } 1' \
	  $(CLOSURE_FAULT_SOURCE)/setup.rpt > $(CLOSURE_FAULTS)/edited/func/ss_100C_1v60/setup.rpt
	awk 'FNR == NR { if (/^Startpoint: /) count++; if (/slack \(/ && (worst == "" || $$1 + 0 < least)) { least = $$1 + 0; worst = count }; next } /^Startpoint: / { path++ } path != worst' \
	  $(CLOSURE_FAULT_SOURCE)/setup.rpt $(CLOSURE_FAULT_SOURCE)/setup.rpt \
	  > $(CLOSURE_FAULTS)/no_worst/func/ss_100C_1v60/setup.rpt
	awk '!done && /clock reconvergence pessimism$$/ && $$1 == "0.0000" { done = 1; next } 1' \
	  $(CLOSURE_FAULT_SOURCE)/setup.rpt > $(CLOSURE_FAULTS)/no_credit/func/ss_100C_1v60/setup.rpt
	awk '!done && /clock reconvergence pessimism$$/ && $$1 != "0.0000" { sub(/-?[0-9]+\.[0-9]+/, "      "); done = 1 } 1' \
	  $(CLOSURE_FAULT_SOURCE)/setup.rpt > $(CLOSURE_FAULTS)/blank_credit/func/ss_100C_1v60/setup.rpt
	$(call expect_failure,$(call CLOSURE_FAULT_RUN,cut),no slack line)
	$(call expect_failure,$(call CLOSURE_FAULT_RUN,edited),is not [0-9])
	$(call expect_failure,$(call CLOSURE_FAULT_RUN,no_worst),are not the worst slacks)
	$(call expect_failure,$(call CLOSURE_FAULT_RUN,no_credit),no clock reconvergence pessimism line)
	$(call expect_failure,$(call CLOSURE_FAULT_RUN,blank_credit),cannot read the clock reconvergence pessimism line)
	$(call expect_failure,$(CLOSURE_PIN) $(PYTHON) scripts/closure_paths.py $(CLOSURE_TIMING) --mode func --corner ss_100C_1v60 --check setup --count 1000,fewer than the 1000 asked for)

# transitions at the SRAM input pins on sign-off's extracted wires, in the functional mode
export CLOSURE_CELL_LIB = $(CELLS)/lib/sky130_fd_sc_hd__$(CLOSURE_CORNER).lib
export CLOSURE_SRAM_LIB = $(SRAM_KIT_LIB)
export CLOSURE_SRAM_LEF = $(CLOSURE_MACRO_LEF)
export CLOSURE_SDC = constraints/func.sdc
export CLOSURE_SLEWS = $(CLOSURE)/sram_pin_slew.tsv
closure-sram-slew: PIN := $(CLOSURE_PIN)
closure-sram-slew: FLOW_THREADS := $(CLOSURE_THREADS)
closure-sram-slew:
	mkdir -p $(CLOSURE)
	rm -f $(CLOSURE_SLEWS)
	$(call run_layout,flow/albatross/sram_pin_slew.tcl,$(CLOSURE)/sram_pin_slew.log)
	$(CLOSURE_PIN) $(PYTHON) scripts/sram_pin_slew.py $(CLOSURE_SLEWS) --lib $(SRAM_KIT_LIB) --macros $(CLOSURE_MACROS) \
	  --signoff-slews $(CLOSURE_TIMING)/func/$(CLOSURE_CORNER)/max_slew.rpt \
	  --layout $(CLOSURE_LAYOUT) --signoff-report $(CLOSURE_REPORT) > $(CLOSURE)/sram_pin_slew.rst
	cat $(CLOSURE)/sram_pin_slew.rst

# The transition report once with the csb1 pins taken out of the session's
# table, and once on a copy of the Liberty with an index that is no number.
closure-sram-slew-fault:
	test -f $(CLOSURE)/sram_pin_slew.tsv || { echo "run closure-sram-slew first"; exit 1; }
	mkdir -p $(CLOSURE_FAULTS)
	grep -v '/csb1' $(CLOSURE)/sram_pin_slew.tsv > $(CLOSURE_FAULTS)/no_csb1.tsv
	sed 's/index_2("0.00125, /index_2("0.00125x, /' $(SRAM_KIT_LIB) > $(CLOSURE_FAULTS)/sram_broken_index.lib
	$(call expect_failure,$(CLOSURE_PIN) $(PYTHON) scripts/sram_pin_slew.py $(CLOSURE_FAULTS)/no_csb1.tsv --lib $(SRAM_KIT_LIB) --macros $(CLOSURE_MACROS),no pin of class csb1)
	$(call expect_failure,$(CLOSURE_PIN) $(PYTHON) scripts/sram_pin_slew.py $(CLOSURE)/sram_pin_slew.tsv --lib $(CLOSURE_FAULTS)/sram_broken_index.lib --macros $(CLOSURE_MACROS),cannot read the numbers)

# placement table of the memory map, from the routed DEF
closure-macros:
	$(CLOSURE_PIN) $(PYTHON) scripts/macro_placement.py $(CLOSURE_DEF) --lef $(CLOSURE_MACRO_LEF) --macros $(CLOSURE_MACROS) \
	  --signoff-report $(CLOSURE_REPORT) --out doc/macro_placement.rst
	cat doc/macro_placement.rst

# pins of the routed layout by edge, for the integration notes
.PHONY: closure-pins
closure-pins:
	$(CLOSURE_PIN) $(PYTHON) scripts/pin_table.py $(CLOSURE_DEF) --out doc/pin_placement.rst

# Hold between the two clocks at the fast corner in both modes, on sign-off's
# own netlist, parasitics and constraints. The session reads the kit's macro
# library and LEF, which sign-off reads, rather than the flow's copies. The
# constraints hold these paths to 0.15 ns of uncertainty, 0.1 ns more than
# the specified 0.05 ns, so a slack of zero is the +0.10 ns that the plan
# asks for.
SIGNOFF_OUT ?= build/signoff/$(DESIGN)
INTERCLOCK_HOLD_NS ?= 0
INTERCLOCK := build/checks/interclock
INTERCLOCK_CORNER := ff_n40C_1v95
INTERCLOCK_TABLE := $(INTERCLOCK)/interclock_hold.tsv
export INTERCLOCK_MACRO_LIB := $(SRAM_KIT_LIB)
export INTERCLOCK_MACRO_LEF := $(SRAM_KIT_LEF)
define interclock_session
	rm -f $(INTERCLOCK)/$(1).$(INTERCLOCK_CORNER).tsv
	INTERCLOCK_CORNER=$(INTERCLOCK_CORNER) INTERCLOCK_NETLIST=$(SIGNOFF_OUT)/layout/final.v \
	  INTERCLOCK_SPEF=$(SIGNOFF_OUT)/parasitics/$(INTERCLOCK_CORNER).spef \
	  INTERCLOCK_SDC=$(SIGNOFF_OUT)/timing/$(1)/$(INTERCLOCK_CORNER)/effective.sdc \
	  INTERCLOCK_PATHS=$(INTERCLOCK)/$(1).$(INTERCLOCK_CORNER).tsv \
	  $(call run_openroad,flow/albatross/interclock_hold.tcl,$(INTERCLOCK)/$(1).$(INTERCLOCK_CORNER).log)
endef
INTERCLOCK_CHECK = $(PIN) $(PYTHON) scripts/interclock_hold.py $(1) --tables $(2) --modes func shift \
  --corner $(INTERCLOCK_CORNER) --bound $(3) --out $(4)

.PHONY: check-interclock-hold check-interclock-hold-fault
check-interclock-hold:
	mkdir -p $(INTERCLOCK)
	$(call interclock_session,func)
	$(call interclock_session,shift)
	$(call INTERCLOCK_CHECK,$(SIGNOFF_OUT),$(INTERCLOCK),$(INTERCLOCK_HOLD_NS),$(INTERCLOCK_TABLE)) > $(INTERCLOCK)/interclock_hold.txt; \
	  status=$$?; cat $(INTERCLOCK)/interclock_hold.txt; exit $$status

# The check once on its own tables and sign-off's reports with the bound at
# zero, which must pass, and then on bad copies, each with the bound at zero
# but one: the endpoint's path between the clocks 20 ps better in the
# session's table, its slack 20 ps better in a copy of sign-off's sta.tsv,
# its path left out of the session's table, a session table cut before its
# end, a table from another sign-off folder, sign-off's hold.rpt missing, and
# the real inputs against a bound of 5 ns.
INTERCLOCK_FAULTS := $(INTERCLOCK)/faults
INTERCLOCK_FAULT_ENDPOINT ?= u_regs/u_core/core_run_q$$_DFF_P_/D
INTERCLOCK_FAULT_TABLES := $(addprefix $(INTERCLOCK_FAULTS)/,better_path dropped_path cut_table other_folder)
INTERCLOCK_FAULT_SIGNOFF := $(addprefix $(INTERCLOCK_FAULTS)/,better_signoff no_hold_report)
INTERCLOCK_FAULT_RUN = $(call INTERCLOCK_CHECK,$(1),$(2),$(3),$(INTERCLOCK_FAULTS)/$(4).tsv)
check-interclock-hold-fault:
	for mode in func shift; do \
	  test -f $(INTERCLOCK)/$$mode.$(INTERCLOCK_CORNER).tsv || { echo "run check-interclock-hold first"; exit 1; }; done
	rm -rf $(INTERCLOCK_FAULTS)
	mkdir -p $(INTERCLOCK_FAULT_TABLES)
	grep -q -P '^between\t.*\t\Q$(INTERCLOCK_FAULT_ENDPOINT)\E\t' $(INTERCLOCK)/func.$(INTERCLOCK_CORNER).tsv \
	  || { echo "$(INTERCLOCK_FAULT_ENDPOINT) has no path between the clocks to plant a fault on"; exit 1; }
	for folder in $(INTERCLOCK_FAULT_TABLES); do cp $(INTERCLOCK)/*.$(INTERCLOCK_CORNER).tsv $$folder/; done
	awk -F'\t' -v OFS='\t' -v end='$(INTERCLOCK_FAULT_ENDPOINT)' '$$1 == "between" && $$6 == end { $$5 = sprintf("%.6f", $$5 + 0.02) } 1' \
	  $(INTERCLOCK)/func.$(INTERCLOCK_CORNER).tsv > $(INTERCLOCK_FAULTS)/better_path/func.$(INTERCLOCK_CORNER).tsv
	awk -F'\t' -v end='$(INTERCLOCK_FAULT_ENDPOINT)' '!($$1 == "between" && $$6 == end)' \
	  $(INTERCLOCK)/func.$(INTERCLOCK_CORNER).tsv > $(INTERCLOCK_FAULTS)/dropped_path/func.$(INTERCLOCK_CORNER).tsv
	grep -v '^end$$' $(INTERCLOCK)/func.$(INTERCLOCK_CORNER).tsv > $(INTERCLOCK_FAULTS)/cut_table/func.$(INTERCLOCK_CORNER).tsv
	sed 's|^input\tnetlist\t.*|input\tnetlist\t/elsewhere/layout/final.v|' \
	  $(INTERCLOCK)/func.$(INTERCLOCK_CORNER).tsv > $(INTERCLOCK_FAULTS)/other_folder/func.$(INTERCLOCK_CORNER).tsv
	for folder in $(INTERCLOCK_FAULT_SIGNOFF); do \
	  mkdir -p $$folder; \
	  ln -s $(abspath $(SIGNOFF_OUT))/layout $(abspath $(SIGNOFF_OUT))/parasitics $$folder/; \
	  for mode in func shift; do \
	    mkdir -p $$folder/timing/$$mode/$(INTERCLOCK_CORNER); \
	    ln -s $(abspath $(SIGNOFF_OUT))/timing/$$mode/$(INTERCLOCK_CORNER)/effective.sdc $$folder/timing/$$mode/$(INTERCLOCK_CORNER)/; \
	    cp $(SIGNOFF_OUT)/timing/$$mode/$(INTERCLOCK_CORNER)/sta.tsv $(SIGNOFF_OUT)/timing/$$mode/$(INTERCLOCK_CORNER)/hold.rpt \
	      $$folder/timing/$$mode/$(INTERCLOCK_CORNER)/; \
	  done; \
	done
	awk -F'\t' -v OFS='\t' -v end='$(INTERCLOCK_FAULT_ENDPOINT)' '$$1 == "slack" && $$2 == "min" && $$6 == end { $$5 = sprintf("%.6f", $$5 + 0.02) } 1' \
	  $(SIGNOFF_OUT)/timing/func/$(INTERCLOCK_CORNER)/sta.tsv > $(INTERCLOCK_FAULTS)/better_signoff/timing/func/$(INTERCLOCK_CORNER)/sta.tsv
	rm $(INTERCLOCK_FAULTS)/no_hold_report/timing/func/$(INTERCLOCK_CORNER)/hold.rpt
	$(call INTERCLOCK_FAULT_RUN,$(SIGNOFF_OUT),$(INTERCLOCK),0,control)
	$(call expect_failure,$(call INTERCLOCK_FAULT_RUN,$(SIGNOFF_OUT),$(INTERCLOCK_FAULTS)/better_path,0,better_path),to core_clk: [0-9.]* ns from .* disagrees with sign-off)
	$(call expect_failure,$(call INTERCLOCK_FAULT_RUN,$(INTERCLOCK_FAULTS)/better_signoff,$(INTERCLOCK),0,better_signoff),the session.s worst path there.* disagrees with sign-off)
	$(call expect_failure,$(call INTERCLOCK_FAULT_RUN,$(SIGNOFF_OUT),$(INTERCLOCK_FAULTS)/dropped_path,0,dropped_path),the session lists no such path)
	$(call expect_failure,$(call INTERCLOCK_FAULT_RUN,$(SIGNOFF_OUT),$(INTERCLOCK_FAULTS)/cut_table,0,cut_table),the session did not finish)
	$(call expect_failure,$(call INTERCLOCK_FAULT_RUN,$(SIGNOFF_OUT),$(INTERCLOCK_FAULTS)/other_folder,0,other_folder),not .* of this sign-off folder)
	$(call expect_failure,$(call INTERCLOCK_FAULT_RUN,$(INTERCLOCK_FAULTS)/no_hold_report,$(INTERCLOCK),0,no_hold_report),cannot read .*hold.rpt)
	$(call expect_failure,$(call INTERCLOCK_FAULT_RUN,$(SIGNOFF_OUT),$(INTERCLOCK),5,bound),below the bound of 5.000 ns)

# Power with the core reset held, at tt on sign-off's extraction: the unit
# clock gates open and every macro port gate closed, and beside it the macro
# clocks running as release 1.2 ran them. The held figure must stay within
# the bound.
RESET_POWER := build/checks/reset_power/$(DESIGN)
RESET_POWER_MAX_MW ?= 35
RESET_POWER_RUN = $(PYTHON) scripts/reset_power.py $(1)/power.held.rpt $(1)/power.running.rpt --max-mw $(2)
.PHONY: reset-power reset-power-fault
reset-power: $(B)/final.def
	mkdir -p $(RESET_POWER)
	rm -f $(RESET_POWER)/power.*.rpt
	CORE_PERIOD=$(GRADE_PERIOD) RESET_POWER_DEF=$(B)/final.def RESET_POWER_SPEF=$(SIGNOFF_OUT)/parasitics/tt_025C_1v80.spef \
	  RESET_POWER_OUT=$(RESET_POWER)/power \
	  $(call run_openroad,flow/albatross/reset_power.tcl,$(RESET_POWER)/reset_power.log)
	$(call RESET_POWER_RUN,$(RESET_POWER),$(RESET_POWER_MAX_MW))

# The figures once against a bound below the held total, once with the
# running report replaced by the held one, as if the macro gates' activity
# had not been read, and once with the held report cut before its total.
RESET_POWER_FAULTS := $(RESET_POWER)/faults
reset-power-fault:
	test -f $(RESET_POWER)/power.held.rpt || { echo "run reset-power first"; exit 1; }
	rm -rf $(RESET_POWER_FAULTS) && mkdir -p $(RESET_POWER_FAULTS)/same $(RESET_POWER_FAULTS)/cut
	cp $(RESET_POWER)/power.held.rpt $(RESET_POWER_FAULTS)/same/power.held.rpt
	cp $(RESET_POWER)/power.held.rpt $(RESET_POWER_FAULTS)/same/power.running.rpt
	grep -v '^Total' $(RESET_POWER)/power.held.rpt > $(RESET_POWER_FAULTS)/cut/power.held.rpt
	cp $(RESET_POWER)/power.running.rpt $(RESET_POWER_FAULTS)/cut/
	$(call expect_failure,$(call RESET_POWER_RUN,$(RESET_POWER),1),above the bound of 1.0 mW)
	$(call expect_failure,$(call RESET_POWER_RUN,$(RESET_POWER_FAULTS)/same,$(RESET_POWER_MAX_MW)),no more macro power)
	$(call expect_failure,$(call RESET_POWER_RUN,$(RESET_POWER_FAULTS)/cut,$(RESET_POWER_MAX_MW)),no Total line)

# Setup and hold at the enable of every clock gate in use, unit and macro
# port gates, both modes, ss and ff, from sign-off's timing; then on copies
# with the rows of one unit gate and one macro port gate taken out, with a
# hold slack made negative, and with a clock gate that the check does not
# know.
GATE_CHECKS := build/checks/gate_checks/$(DESIGN)
GATE_TIMING_FAULTS := dropped negative unknown
.PHONY: check-gate-timing check-gate-timing-fault
check-gate-timing:
	$(PYTHON) scripts/gate_checks.py $(SIGNOFF_OUT)
check-gate-timing-fault:
	rm -rf $(GATE_CHECKS) && mkdir -p $(GATE_CHECKS)
	for fault in $(GATE_TIMING_FAULTS); do \
	  for mode in func shift; do for corner in ss_100C_1v60 ff_n40C_1v95; do \
	    mkdir -p $(GATE_CHECKS)/$$fault/timing/$$mode/$$corner; \
	    cp $(SIGNOFF_OUT)/timing/$$mode/$$corner/sta.tsv $(GATE_CHECKS)/$$fault/timing/$$mode/$$corner/; \
	  done; done; done
	grep -v 'u_cg_corr/u_icg/GATE' $(SIGNOFF_OUT)/timing/func/ff_n40C_1v95/sta.tsv \
	  > $(GATE_CHECKS)/dropped/timing/func/ff_n40C_1v95/sta.tsv
	grep -v 'u_mem_pix1/u_cg_clk1/u_icg/GATE' $(SIGNOFF_OUT)/timing/shift/ss_100C_1v60/sta.tsv \
	  > $(GATE_CHECKS)/dropped/timing/shift/ss_100C_1v60/sta.tsv
	awk -F'\t' -v OFS='\t' '$$1 == "slack" && $$2 == "min" && $$6 == "u_cg_fft/u_icg/GATE" { $$5 = "-0.010000" } 1' \
	  $(SIGNOFF_OUT)/timing/shift/ss_100C_1v60/sta.tsv > $(GATE_CHECKS)/negative/timing/shift/ss_100C_1v60/sta.tsv
	awk -F'\t' -v OFS='\t' '$$1 == "cell" && $$2 ~ /dlclkp/ && !done { $$0 = $$0 OFS "u_spare/u_icg"; done = 1 } 1' \
	  $(SIGNOFF_OUT)/timing/func/ss_100C_1v60/sta.tsv > $(GATE_CHECKS)/unknown/timing/func/ss_100C_1v60/sta.tsv
	$(call expect_failure,$(PYTHON) scripts/gate_checks.py $(GATE_CHECKS)/dropped,no row for func ff_n40C_1v95 u_cg_corr setup)
	$(call expect_failure,$(PYTHON) scripts/gate_checks.py $(GATE_CHECKS)/dropped,shift ss_100C_1v60 u_mem_pix1/u_cg_clk1 setup)
	$(call expect_failure,$(PYTHON) scripts/gate_checks.py $(GATE_CHECKS)/negative,negative slack: shift ss_100C_1v60 u_cg_fft hold)
	$(call expect_failure,$(PYTHON) scripts/gate_checks.py $(GATE_CHECKS)/unknown,func ss_100C_1v60: clock gate u_spare is not known)

# Gcells over capacity in the global route after repair, by region of the
# floorplan, then the summary once on a copy cut before its last line, once
# on a copy with a usage that is no number, and once on an empty copy.
CONGESTION_REPORT ?= $(B)/reports/5_route_congestion.rpt
CONGESTION_DEF ?= $(B)/final.def
CONGESTION_LEF ?= $(MACRO_LEF)
CONGESTION_LAYERS ?= met1-met4
CONGESTION_RUN = $(CLOSURE_PIN) $(PYTHON) scripts/congestion_summary.py $(1) --def $(CONGESTION_DEF) \
  --lef $(CONGESTION_LEF) --tech-lef $(TECH_LEF) --layers $(CONGESTION_LAYERS)
# A layout with a bound on its overflow names it here; the summary then
# fails above it, and once on the real report against a bound of zero.
CONGESTION_MAX ?=
.PHONY: congestion-summary
congestion-summary:
	mkdir -p $(CLOSURE_FAULTS)
	$(call CONGESTION_RUN,$(CONGESTION_REPORT)) $(if $(CONGESTION_MAX),--max-gcells $(CONGESTION_MAX)) \
	  > $(CLOSURE)/congestion_summary.txt; status=$$?; cat $(CLOSURE)/congestion_summary.txt; exit $$status
	$(if $(CONGESTION_MAX),$(call expect_failure,$(call CONGESTION_RUN,$(CONGESTION_REPORT)) --max-gcells 0,FAIL [0-9]* gcells over capacity))
	head -n -1 $(CONGESTION_REPORT) > $(CLOSURE_FAULTS)/congestion_cut.rpt
	sed '0,/ usage:[0-9]/s/ usage:\([0-9]*\)/ usage:\1x/' $(CONGESTION_REPORT) > $(CLOSURE_FAULTS)/congestion_garbled.rpt
	: > $(CLOSURE_FAULTS)/congestion_empty.rpt
	$(call expect_failure,$(call CONGESTION_RUN,$(CLOSURE_FAULTS)/congestion_cut.rpt),ends before its bbox line)
	$(call expect_failure,$(call CONGESTION_RUN,$(CLOSURE_FAULTS)/congestion_garbled.rpt),cannot parse)
	$(call expect_failure,$(call CONGESTION_RUN,$(CLOSURE_FAULTS)/congestion_empty.rpt),is empty)

# ---------------------------------------------------------------------------
# Metal-only rehearsal (scratch, not a release): one spare flop joined to a
# scan chain, one spare buffer put into a signal net of the routed base and
# the metal revision raised by one, wires alone changed, written to $(METAL). It runs beside the flow
# on cores of its own and never rebuilds the base.
METAL := $(B)/m1
METAL_CPUS ?= 12-13
METAL_THREADS ?= 2
.PHONY: metal-rehearsal
metal-rehearsal: PIN := taskset -c $(METAL_CPUS)
metal-rehearsal: FLOW_THREADS := $(METAL_THREADS)
metal-rehearsal:
	test -f $(B)/final.odb || { echo "no routed base $(B)/final.odb"; exit 1; }
	mkdir -p $(METAL)/logs
	rm -f $(METAL)/final.*
	METAL_OUT=$(METAL) $(call run_layout,flow/albatross/metal_rehearsal.tcl,$(METAL)/logs/metal_rehearsal.log)
	$(PIN) $${PYTHON_EXE:-python3} scripts/gds_merge.py $(METAL)/final.def $(METAL)/final.gds --lef $(TECH_LEF) \
	  --lef $(CELL_LEF) --lef $(MACRO_LEF) --gds $(CELL_GDS) --gds $(SRAM_GDS) --map $(KIT_MAP) \
	  > $(METAL)/logs/gds.log 2>&1 || { cat $(METAL)/logs/gds.log; exit 1; }
	cat $(METAL)/logs/gds.log
