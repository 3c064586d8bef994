# Clock and reset distribution of the signed-off layout, on sign-off's extraction
# The Makefile includes this file after tools/tools.mk and checks.mk.

SIGNOFF_OUT ?= build/signoff/$(DESIGN)
TREES ?= build/trees/$(DESIGN)
TREE_POWER = $(SIGNOFF_OUT)/power/instances.tsv

.PHONY: tree-tables tree-figures tree-figures-fault

# one layout session for each corner and mode: corner, mode, and the
# folder and period where they are not the grade's
define tree_session
	CORE_PERIOD=$(or $(4),$(GRADE_PERIOD)) TREE_CORNER=$(1) TREE_MODE=$(2) TREE_LAYOUT=$(SIGNOFF_OUT)/layout/final.def \
	  TREE_SPEF=$(SIGNOFF_OUT)/parasitics/$(1).spef TREE_SDC=constraints/$(2).sdc TREE_OUT=$(or $(3),$(TREES))/$(1).$(2) \
	  $(call run_layout,flow/albatross/tree_figures.tcl,$(or $(3),$(TREES))/logs/$(1).$(2).log)
endef

# Clock figures come from the slow corner in the functional mode, and from
# the fast one for the gap between the trees. The shift session gives the
# reset from its port.
tree-tables:
	rm -f $(TREES)/*.tsv
	mkdir -p $(TREES)/logs
	$(call tree_session,ss_100C_1v60,func)
	$(call tree_session,ss_100C_1v60,shift)
	$(call tree_session,ff_n40C_1v95,func)

# At a grade whose other figures are held at another grade's run,
# TREE_ONLY names the figures held here, separated by commas.
TREE_ONLY ?=
tree_comma := ,
TREE_PENDING_KEY ?= clock_tree
tree-figures: tree-tables
	$(PYTHON) scripts/tree_figures.py $(TREES) --power $(TREE_POWER) --rst $(TREES)/tree_figures.rst $(if $(TREE_ONLY),--only $(subst $(tree_comma), ,$(TREE_ONLY))) \
	  --pending-key $(TREE_PENDING_KEY)

# The figures once with the functional reset delay pushed to 99 ns, and
# once each with the core reset's and the AXI4-Lite reset's assertion slack
# pulled to -0.5 ns, each with no pending row, which must fail on that
# figure. Then the spread with the
# SRAM clock pins must stay as it was with the held-off pins 1 ns late, and
# fail with one gated pin 1 ns late.
TREE_FAULT := $(TREES)/fault
TREE_FAULT_RUN = $(PYTHON) scripts/tree_figures.py $(TREE_FAULT) --power $(TREE_POWER) --pending $(TREE_FAULT)/pending \
  --rst $(TREE_FAULT)/tree_figures.rst
tree-figures-fault: tree-tables
	rm -rf $(TREE_FAULT) && mkdir -p $(TREE_FAULT)
	cp $(TREES)/*.tsv $(TREE_FAULT)/
	awk -F'\t' -v OFS='\t' '$$1 == "reset_delay_ns" { $$2 = "99.0000" } 1' \
	  $(TREES)/ss_100C_1v60.func.figures.tsv > $(TREE_FAULT)/ss_100C_1v60.func.figures.tsv
	: > $(TREE_FAULT)/pending
	$(call expect_failure,$(TREE_FAULT_RUN),FAIL reset_delay 99.000 ns misses)
	awk -F'\t' -v OFS='\t' '$$1 == "reset_assert_slack_ns" { $$2 = "-0.5000" } 1' \
	  $(TREES)/ss_100C_1v60.func.figures.tsv > $(TREE_FAULT)/ss_100C_1v60.func.figures.tsv
	$(call expect_failure,$(TREE_FAULT_RUN),FAIL reset_assert_slack -0.500 ns misses)
	awk -F'\t' -v OFS='\t' '$$1 == "axil_reset_assert_slack_ns" { $$2 = "-0.5000" } 1' \
	  $(TREES)/ss_100C_1v60.func.figures.tsv > $(TREE_FAULT)/ss_100C_1v60.func.figures.tsv
	$(call expect_failure,$(TREE_FAULT_RUN),FAIL axil_reset_assert_slack -0.500 ns misses)
	cp $(TREES)/ss_100C_1v60.func.figures.tsv $(TREE_FAULT)/
	$(TREE_FAULT_RUN) | grep '^core_spread_sram ' > $(TREE_FAULT)/core_spread_sram.txt
	grep -q -P '^core_clk\tsram_held\t' $(TREES)/ss_100C_1v60.func.sinks.tsv
	awk -F'\t' -v OFS='\t' '$$2 == "sram_held" { $$7 += 1; $$8 += 1 } 1' \
	  $(TREES)/ss_100C_1v60.func.sinks.tsv > $(TREE_FAULT)/ss_100C_1v60.func.sinks.tsv
	$(TREE_FAULT_RUN) | grep '^core_spread_sram ' | cmp - $(TREE_FAULT)/core_spread_sram.txt
	awk -F'\t' -v OFS='\t' '$$2 == "sram" && !late { $$7 += 1; $$8 += 1; late = 1 } 1' \
	  $(TREES)/ss_100C_1v60.func.sinks.tsv > $(TREE_FAULT)/ss_100C_1v60.func.sinks.tsv
	$(call expect_failure,$(TREE_FAULT_RUN),FAIL core_spread_sram)

# The AXI4-Lite reset's assertion measured again by the functional session
# with core_clk at 9 ns (axil_clk at 18 ns), a period into which its path
# does not fit on any layout: the figure must fail on that measurement.
TREE_SHORT := $(TREES)/short
TREE_SHORT_PERIOD := 9.000
.PHONY: tree-figures-short-fault
tree-figures-short-fault: tree-tables
	rm -rf $(TREE_SHORT) && mkdir -p $(TREE_SHORT)/logs
	cp $(TREES)/*.tsv $(TREE_SHORT)/
	$(call tree_session,ss_100C_1v60,func,$(TREE_SHORT),$(TREE_SHORT_PERIOD))
	: > $(TREE_SHORT)/pending
	$(call expect_failure,$(PYTHON) scripts/tree_figures.py $(TREE_SHORT) --power $(TREE_POWER) --pending $(TREE_SHORT)/pending \
	  --rst $(TREE_SHORT)/tree_figures.rst,FAIL axil_reset_assert_slack -)
