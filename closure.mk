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
