# Release 3.0's base and release 3.1's fix rebuilt from the committed files,
# in a folder of their own, at the seven threads that their release runs
# used, and compared with the layouts that release 3.1 signed off. The metal
# fix stage stops on any other base, so a change to a shared script, a
# constraint, the flow's settings or the Makefile that moved one cell of the
# base would break release 3.1's rebuild, or sign off a release 3.0 that is
# not the one that was signed off. The target runs before such a change
# lands and in each release run. The Makefile includes this file last.
#
# runs/release_3_1.sha256 holds the SHA-256 of the base's DEF, the fixed
# DEF and the fixed netlist of the release 3.1 run, in full. The fix runs
# with its own thread and core settings (metal.mk), as in that run.

REPEAT ?= build/repeat
REPEAT_THREADS ?= 7
REPEAT_HASHES := runs/release_3_1.sha256
# The ECO's parasitics and diodes are named with the folder, since the top
# make has exported the build folder's own.
REPEAT_BUILD = B=$(1)/albatross M1=$(1)/albatross_m1 FLOW_THREADS=$(2) ECO_SPEF=$(1)/albatross/route_parasitics \
  ECO_DIODES=$(1)/albatross/eco_diodes.txt
REPEAT_CHECK = grep -v '^\#' $(REPEAT_HASHES) | grep -F '$(1)' | (cd $(REPEAT) && sha256sum --check --strict -)

# The base first, then the fix on it.
.PHONY: check-base-repeat check-base-repeat-fault
check-base-repeat:
	$(MAKE) --no-print-directory $(call REPEAT_BUILD,$(REPEAT),$(REPEAT_THREADS)) $(REPEAT)/albatross/final.def
	$(call REPEAT_CHECK,albatross/)
	$(MAKE) --no-print-directory $(call REPEAT_BUILD,$(REPEAT),$(REPEAT_THREADS)) $(REPEAT)/albatross_m1/final.def
	$(call REPEAT_CHECK,albatross_m1/)
	@echo "base repeat: PASS, release 3.0's base and release 3.1's fix rebuilt at $(REPEAT_THREADS) threads equal release 3.1's"

# The same rebuild once with a changed input, a copy of the base's stage
# scripts whose placement density is 0.61 in place of 0.60: the comparison
# must fail on it.
REPEAT_FAULT := $(CHECKS)/faults/repeat_density
check-base-repeat-fault:
	rm -rf $(REPEAT_FAULT) && mkdir -p $(REPEAT_FAULT)
	cp -r flow/albatross $(REPEAT_FAULT)/stages
	sed -i 's/^set placement_density 0.60$$/set placement_density 0.61/' $(REPEAT_FAULT)/stages/place.tcl
	grep -q '^set placement_density 0.61$$' $(REPEAT_FAULT)/stages/place.tcl
	$(call expect_failure,$(MAKE) --no-print-directory check-base-repeat REPEAT=$(REPEAT_FAULT)/build STAGES=$(REPEAT_FAULT)/stages,albatross/final.def: FAILED)
