# Release 4.0: the compact derivative, a base of its own on a shorter strip
# (die 3,538.32 x 1,115.20 um), built from the revision 0x02 RTL, the copy
# that metal.mk writes from rtl/ and eco/pairing_fix.patch. Its stage
# scripts are in flow/albatross_c and its build in build/albatross_c. Of the
# base's files its stages read only the shared libraries, the setup and the
# pin table, which it keeps as they are. The layout is built once against
# the 90 MHz constraints, as the base's. The Makefile includes this file
# after metal.mk.

C := build/albatross_c
C_STAGES := flow/albatross_c

# The derivative's layout repeats at its own thread count, on cores of its
# own, beside a base built at seven threads.
C_THREADS := 8
C_CPUS ?= 7-14

# The derivative's floorplan bounds (doc/plan.rst, "Release 4.0"): a start
# of 56 to 58% on its core, at most 63% placed.
C_FLOORPLAN_BOUNDS := --start-utilization 56 58 --placed-max 63 --pdn $(C_STAGES)/pdn.tcl \
  --limits signoff/albatross_90_c.limits.toml

# Any target of the Makefile on the derivative: make compact-place,
# compact-gds and so on run the target of that name with the derivative's
# folder, stages, sources and check folders. The folders that the Makefile
# exports are named here too, since the top make has already exported the
# base's to the environment.
C_SIGNOFF_90 := build/signoff/albatross-90-c
C_SIGNOFF_75 := build/signoff/albatross-c
COMPACT = FLOW_THREADS=$(C_THREADS) FLOW_CPUS=$(C_CPUS) DESIGN=albatross_c STAGES=$(C_STAGES) DESIGN_FILES="$(M1_FILES)" \
  FLOORPLAN_BOUNDS="$(C_FLOORPLAN_BOUNDS)" CHECKS=$(C)/checks CLOSURE=$(C)/closure \
  ECO_DIODES=$(C)/eco_diodes.txt ECO_SPEF=$(C)/route_parasitics CLOSURE_SIGNOFF=$(C_SIGNOFF_75) CLOSURE_DEF=$(C)/final.def \
  CLOSURE_LAYOUT=$(C)/final.def CLOSURE_SPEF=$(C_SIGNOFF_75)/parasitics/ss_100C_1v60.spef \
  VIEWS=views/c HANDOFF_LEVEL=signoff/albatross_c.toml GRADE_SIGNOFF_90=$(C_SIGNOFF_90) GRADE_SIGNOFF_75=$(C_SIGNOFF_75)

.PHONY: compact compact-layout compact-early compact-signoff compact-checks compact-grade-checks ci-bench-c
compact-%: m1-sources
	$(MAKE) --no-print-directory $(COMPACT) $*

# layout, GDS, synthesis and hand-off views
compact-layout: m1-sources
	$(MAKE) --no-print-directory $(COMPACT) gds handoff
compact: compact-layout

# early sign-off of the placed derivative at both grades
C_LEVELS := albatross_90_c albatross_c
LEVEL_OUT_albatross_90_c := $(C_SIGNOFF_90)
LEVEL_OUT_albatross_c := $(C_SIGNOFF_75)
compact-early: m1-sources
	$(MAKE) --no-print-directory $(COMPACT) early LEVELS="$(C_LEVELS)"

# The derivative's design and bench read the same patched sources as the
# fixed levels, whose bench CI runs; here lock and design alone.
ci-bench-c: m1-sources
	@status=0; \
	$(SIGNOFF) signoff/albatross_c.toml --only lock,design --out build/signoff/ci-c || status=1; \
	$(SIGNOFF) signoff/albatross_90_c.toml --only lock,design --out build/signoff/ci-90-c || status=1; \
	exit $$status

# The derivative's own checks. Checks made once on the layout run in the
# derivative's folders; the reset tests sweep its RTL copy and its routed
# netlist. The abstract keeps release 1.2's signal pins on its own outline.
# Checks whose figures depend on the period run at each grade against that
# grade's sign-off.
C_ONCE_CHECKS := check-floorplan check-port-clocks congestion-summary check-handoff check-abstract check-spares-routed \
  check-revision check-scan four-state-sweep two-state-sweep four-state-netlist
C_ONCE_VARIABLES := SWEEP_DESIGN=$(M1)/design.json SCAN_NETLIST=$(C)/final.v REVISION_NETLIST=$(C)/final.v REVISION=0x02 \
  ABSTRACT_FLAGS="--outline 3538.32 1115.2 --signal-pins" CONGESTION_MAX=221
LEVEL_CHECKS_albatross_90_c := SIGNOFF_OUT=$(C_SIGNOFF_90) GRADE_PERIOD=11.111 RESET_POWER_MAX_MW=42 \
  TREES=build/trees/albatross-90-c TREE_ONLY=reset_assert_slack,axil_reset_assert_slack INTERCLOCK=build/checks/interclock/albatross-90-c \
  RESET_POWER=build/checks/reset_power/albatross-90-c RESET_POWER_FROM=$(C) TREE_PENDING_KEY=compact_tree
LEVEL_CHECKS_albatross_c := SIGNOFF_OUT=$(C_SIGNOFF_75) GRADE_PERIOD=13.333 RESET_POWER_MAX_MW=35 \
  TREES=build/trees/albatross-c INTERCLOCK=build/checks/interclock/albatross-c \
  RESET_POWER=build/checks/reset_power/albatross-c RESET_POWER_FROM=$(C) TREE_PENDING_KEY=compact_tree
compact-checks: m1-sources
	@status=0; \
	for step in $(C_ONCE_CHECKS); do \
	  $(MAKE) --no-print-directory $(COMPACT) $(C_ONCE_VARIABLES) $$step || status=1; done; \
	$(MAKE) --no-print-directory compact-grade-checks || status=1; \
	exit $$status
compact-grade-checks:
	@status=0; \
	$(foreach level,$(C_LEVELS),for step in $(GRADE_CHECKS); do \
	  $(MAKE) --no-print-directory $$step $(LEVEL_CHECKS_$(level)) || status=1; done;) \
	exit $$status

# the whole sign-off of both grades of the derivative, then its own checks
compact-signoff: compact-layout
	@status=0; mkdir -p build/signoff; \
	$(call signoff_levels,$(C_LEVELS),$(SIGNOFF_FLAGS)) \
	$(MAKE) --no-print-directory compact-checks || status=1; \
	exit $$status

# pictures of the derivative for the documents
.PHONY: picture-compact
picture-compact:
	$(MAKE) --no-print-directory $(COMPACT) picture PICTURE_PLACED=doc/figures/placed_compact.png
	$(MAKE) --no-print-directory $(COMPACT) picture-routed PICTURE_ROUTED=doc/figures/routed_compact.png
