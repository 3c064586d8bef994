# Project checks beyond sign-off, included by the Makefile after tools/tools.mk

CHECKS := build/checks
KIT_VERILOG := $(KIT)/libs.ref/sky130_fd_sc_hd/verilog
SRAM_MODEL := $(KIT)/libs.ref/sky130_sram_macros/verilog/$(SRAM).v
XCHECK_SEED ?= 1

# bench of design.json, or the top-level testbench until it is named there
BENCH_TOP := $(shell $(PYTHON) -c 'import json; b = json.load(open("design.json"))["bench"]; print(b["top"] if b else "albatross_tb")')
BENCH_FILES := $(shell $(PYTHON) -c 'import json; b = json.load(open("design.json"))["bench"]; print(" ".join(b["files"]) if b else "tb/albatross_tb.sv")')
BENCH_PERIOD := $(shell $(PYTHON) -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
BENCH_BUILD := $(CHECKS)/bench/$(DESIGN)

.PHONY: checks check-no512 check-transpose check-cycles check-xprop check-faults

checks: check-no512 check-transpose check-cycles check-xprop

check-no512:
	$(PYTHON) scripts/check_no_512.py --design $(DESIGN)

check-transpose:
	$(PYTHON) scripts/check_transpose_read.py $(SYNTH_NETLIST) --lib $(LIB_SLOW) --lib $(MACRO_LIB)

# sustained run as sign-off runs it, with the kit's models for the cells in the RTL
$(BENCH_BUILD)/workload.log: design.json $(DESIGN_FILES) $(BENCH_FILES) $(wildcard tests/cases/workload/*)
	mkdir -p $(BENCH_BUILD)
	$(VERILATE) --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module $(BENCH_TOP) \
	  -Mdir $(BENCH_BUILD)/obj -DFUNCTIONAL -DUNIT_DELAY= $(DESIGN_FILES) $(SRAM_MODEL) \
	  -v $(KIT_VERILOG)/primitives.v -v $(KIT_VERILOG)/sky130_fd_sc_hd.v $(BENCH_FILES) \
	  > $(BENCH_BUILD)/build.log 2>&1 || { grep -m 20 %Error $(BENCH_BUILD)/build.log; exit 1; }
	@# A failing run still leaves its log, which the check then rejects.
	$(BENCH_BUILD)/obj/V$(BENCH_TOP) +test=workload +period_ns=$(BENCH_PERIOD) 2>&1 \
	  | grep -v -e " Reading " -e " Writing " > $@ || true

check-cycles: $(BENCH_BUILD)/workload.log
	$(PYTHON) scripts/check_pair_cycles.py --log $<

check-xprop:
	mkdir -p $(CHECKS)/xcheck/$(DESIGN)
	printf '%s\n' $(DESIGN_FILES) > $(CHECKS)/xcheck/$(DESIGN)/rtl.f
	XCHECK_BUILD=$(CHECKS)/xcheck/$(DESIGN) tools/xcheck.sh $(CHECKS)/xcheck/$(DESIGN)/rtl.f $(XCHECK_SEED)

# Each check once on a bad input: the target passes only when every check
# fails for the reason its fault plants.
define expect_failure
	@echo "fault: $(1)"
	@output=$$($(1) 2>&1); status=$$?; echo "$$output" | tail -n 4; \
	  if [ $$status -eq 0 ] || ! echo "$$output" | grep -q -e '$(2)'; then \
	    echo "fault not caught: $(1)"; exit 1; fi
endef

FAULTS := $(CHECKS)/faults
PLACED_DEF = $(lastword $(sort $(wildcard $(B)/*.def)))
FAULT_NO512 = $(PYTHON) scripts/check_no_512.py --design $(DESIGN) --build $(FAULTS)/wide_macro
FAULT_TRANSPOSE = $(PYTHON) scripts/check_transpose_read.py $(FAULTS)/extra_stage/synth.v --lib $(LIB_SLOW) --lib $(MACRO_LIB)
FAULT_CYCLES = $(PYTHON) scripts/check_pair_cycles.py --log $(FAULTS)/other_figure/workload.log
FAULT_XPROP = XCHECK_BUILD=$(FAULTS)/drop_reset tools/xcheck.sh $(FAULTS)/drop_reset/rtl.f $(XCHECK_SEED)

check-faults: $(BENCH_BUILD)/workload.log
	$(PYTHON) tests/faults/make_faults.py wide-macro --netlist $(SYNTH_NETLIST) --def $(PLACED_DEF) --out $(FAULTS)/wide_macro
	$(call expect_failure,$(FAULT_NO512),found .*32x512)
	$(PYTHON) tests/faults/make_faults.py extra-stage $(SYNTH_NETLIST) $(FAULTS)/extra_stage/synth.v
	$(call expect_failure,$(FAULT_TRANSPOSE),5 register stages)
	$(PYTHON) tests/faults/make_faults.py other-figure $< $(FAULTS)/other_figure/workload.log
	$(call expect_failure,$(FAULT_CYCLES),differs from)
	$(PYTHON) tests/faults/make_faults.py drop-reset rtl/albatross_regs.sv bresp_q --list design.json --out $(FAULTS)/drop_reset
	$(call expect_failure,$(FAULT_XPROP),s_axil_bresp is)

# The tile writer's unit test once on a writer that lets the tile stream
# run while warp_hold is high (R4-6).
FAULT_TILE_IN = RTL=$(FAULTS)/tile_in_hold tests/unit/tile_in/run.sh $(abspath $(FAULTS))/tile_in_hold/unit
.PHONY: unit-faults
unit-faults:
	$(PYTHON) tests/faults/make_faults.py drop-term rtl/albatross_tile_in.sv free_for '&& !hold' --out $(FAULTS)/tile_in_hold
	$(call expect_failure,$(FAULT_TILE_IN),s_tile_tready high in the cycle after warp_hold)
	$(call gate_reset_fault,corr_inverted,u_cg_corr.gclk gave 0 rising edges)
	$(call gate_reset_fault,fft_open,u_cg_fft.gclk gave 256 rising edges)
	$(call macro_clocks_fault,macro_clocks_ungated,u_dual port 1: clk1 pulse at [0-9.]* ns with csb1 high)
	$(call macro_clocks_fault,macro_clocks_gate_open,u_dual port 0: clk0 pulse at [0-9.]* ns with csb0 high)
	$(call macro_clocks_fault,macro_gate_early,u_mem_ref0 port 0: clk0 pulse at [0-9.]* ns with csb0 high)

# A copy of the RTL of design.json with one fault patch, and a design file
# that lists the copy: folder, patch
define patched_rtl
	rm -rf $(1) && mkdir -p $(1)
	cp --parents $(DESIGN_FILES) $(1)/
	patch -p1 -s -d $(1) < $(2)
	$(PYTHON) -c 'import json, sys; design = json.load(open("design.json")); \
	  design["files"] = [sys.argv[1] + "/" + name for name in design["files"]]; \
	  json.dump(design, open(sys.argv[1] + "/design.json", "w"), indent=2)' $(1)
endef

# The top-level clock gate test once with the correlator's reset term
# inverted, and once with the FFT's gate always open: fault name, message.
# The macro clock test once with both port clocks straight from clk, as in
# release 1.2, once with the port 0 gates always open, and once with the
# port 0 gate of u_mem_ref0 opened a cycle early: patch name, message.
define macro_clocks_fault
	$(call patched_rtl,$(FAULTS)/$(1),tests/faults/$(1).patch)
	$(call expect_failure,DESIGN_JSON=$(FAULTS)/$(1)/design.json tests/unit/macro_clocks/run.sh $(abspath $(FAULTS))/$(1)/unit,$(2))
endef

define gate_reset_fault
	$(call patched_rtl,$(FAULTS)/gate_reset_$(1),tests/faults/gate_reset_$(1).patch)
	$(call expect_failure,DESIGN_JSON=$(FAULTS)/gate_reset_$(1)/design.json tests/unit/gate_reset/run.sh $(abspath $(FAULTS))/gate_reset_$(1)/unit,$(2))
endef

# scan shift through every chain, of the placed netlist unless SCAN_NETLIST names another
SCAN_NETLIST ?= $(B)/3_place.v
.PHONY: check-scan
check-scan:
	$(PYTHON) scripts/check_scan_shift.py --netlist $(SCAN_NETLIST) --pdk-root $(PDK_ROOT)

# unit tests of the FFT, CORDIC, correlator, resampler, register block and
# its revision ties, SRAM wrapper and scan output gate, and the top-level
# smoke test
UNIT_BUILD := $(CHECKS)/unit
UNIT_AT_WIDTH := fft cordic corr resamp top
UNIT_PLAIN := sram scan_out_gate tile_in gate_reset macro_clocks revision
# self-test of the reference model, its answers to the pairing sequences
# included
.PHONY: model-tests
model-tests:
	$(PYTHON) tests/model/test_model.py

.PHONY: unit
unit:
	@mkdir -p $(UNIT_BUILD); failed=""; \
	for test in $(UNIT_AT_WIDTH); do \
	  tests/unit/$$test/run.sh 16 $(abspath $(UNIT_BUILD))/$$test > $(UNIT_BUILD)/$$test.log 2>&1 || failed="$$failed $$test"; \
	  grep -E "PASS|FAIL|passed|errors" $(UNIT_BUILD)/$$test.log | tail -n 1; \
	done; \
	for test in $(UNIT_PLAIN); do \
	  tests/unit/$$test/run.sh $(abspath $(UNIT_BUILD))/$$test > $(UNIT_BUILD)/$$test.log 2>&1 || failed="$$failed $$test"; \
	  grep -E "PASS|FAIL|passed|errors" $(UNIT_BUILD)/$$test.log | tail -n 1; \
	done; \
	$(MAKE) --no-print-directory -C tests/unit/regs BUILD=$(abspath $(UNIT_BUILD))/regs > $(UNIT_BUILD)/regs.log 2>&1 || failed="$$failed regs"; \
	grep -E "PASS|FAIL|passed|errors" $(UNIT_BUILD)/regs.log | tail -n 1; \
	if [ -n "$$failed" ]; then echo "unit tests failed:$$failed"; exit 1; fi; \
	echo "unit tests passed"

# The reset tests from random starts, on the RTL of design.json and on the
# routed netlist. A sweep writes runs.txt (run, seed, words of the command),
# a log for each run and summary.txt. A run passes when it exits 0 and prints
# BENCH PASS and no BENCH FAIL.
SWEEPS ?= $(CHECKS)/sweeps
SWEEP_DESIGN ?= design.json
SWEEP_NETLIST ?= $(B)/final.v
FOUR_STATE_SEEDS ?= $(shell seq 1 40)
NETLIST_SEEDS ?= 7 18 25 35
TWO_STATE_SEEDS ?= $(shell seq 1 300)
FOUR_STATE_JOBS ?= 2
TWO_STATE_JOBS ?= 4
SWEEP_RUN_SECONDS ?= 600

# reset tests with the plusargs of the design's bench, less the two-state ones
RESET_RUNS = $(PYTHON) -c 'import json, sys; \
  runs = json.load(open(sys.argv[1]))["bench"]["plusargs"]; \
  runs = [" ".join(w for w in r.split() if not w.startswith("+verilator+")) for r in runs if r.startswith("+test=reset_")]; \
  print("\n".join(dict.fromkeys(runs)))' $(SWEEP_DESIGN)

# $(1) folder, $(2) seeds, $(3) environment of tools/bench_four_state.sh,
# $(4) what the summary names
define four_state_runs
	rm -rf $(1) && mkdir -p $(1)
	echo "$(4)" > $(1)/source.txt
	$(RESET_RUNS) | while read -r args; do \
	  for seed in $(2); do echo "$$(echo $$args | tr -d + | tr ' ' ,) $$seed $$seed $$args"; done; \
	done > $(1)/runs.txt
	$(call sweep,$(1),$(FOUR_STATE_JOBS),env $(3) BENCH_DIR=$(1)/$$run.$$seed tools/bench_four_state.sh)
endef

# Each run of $(1)/runs.txt, $(2) at a time, through the command $(3). The
# memory models print every access, which the logs leave out.
define sweep
	@echo "$$(wc -l < $(1)/runs.txt) runs, $(2) at a time, logs in $(1)"
	@xargs -P $(2) -L 1 bash -c 'run=$$1 seed=$$2; shift 2; \
	  timeout $(SWEEP_RUN_SECONDS) $(3) "$$@" 2>&1 | grep -v -e " Reading " -e " Writing " > $(1)/$$run.$$seed.log; \
	  status=$${PIPESTATUS[0]}; result=fail; \
	  if [ $$status -eq 0 ] && grep -q "^BENCH PASS" $(1)/$$run.$$seed.log && ! grep -q "BENCH FAIL" $(1)/$$run.$$seed.log; then result=pass; fi; \
	  echo "$$run $$seed $$result $$status" >> $(1)/status.txt' bash < $(1)/runs.txt
	@touch $(1)/status.txt
	@awk -v source="$$(cat $(1)/source.txt)" 'FNR == NR { if (!($$1 in runs)) order[++count] = $$1; runs[$$1]++; seeds[$$1 " " $$2] = 1; next } \
	  { done[$$1 " " $$2] = 1; if ($$3 == "pass") passed[$$1]++; else failed[$$1] = failed[$$1] " " $$2 "(" $$4 ")" } \
	  END { printf "%-40s %5s %5s %5s  %s\n", "run", "runs", "pass", "fail", "failing seeds (exit status)"; \
	    for (key in seeds) if (!(key in done)) { split(key, part, " "); failed[part[1]] = failed[part[1]] " " part[2] "(none)" } \
	    for (i = 1; i <= count; i++) { run = order[i]; fails = split(failed[run], list, " "); \
	      printf "%-40s %5d %5d %5d %s\n", run, runs[run], passed[run], fails, failed[run]; total += runs[run]; bad += fails } \
	    printf "%s\n%d passed, %d failed\n", source, total - bad, bad }' \
	  $(1)/runs.txt $(1)/status.txt | tee $(1)/summary.txt
	@tail -n 1 $(1)/summary.txt | grep -q ", 0 failed$$" && [ -s $(1)/runs.txt ]
endef

.PHONY: four-state-sweep four-state-netlist two-state-sweep gate-reset-faults

four-state-sweep:
	$(call four_state_runs,$(SWEEPS)/four_state,$(FOUR_STATE_SEEDS),DESIGN_JSON=$(SWEEP_DESIGN),four-state RTL of $(SWEEP_DESIGN))

four-state-netlist:
	@test -f $(SWEEP_NETLIST) || { echo "no netlist $(SWEEP_NETLIST)"; exit 1; }
	$(call four_state_runs,$(SWEEPS)/four_state_netlist,$(NETLIST_SEEDS),DESIGN_JSON=$(SWEEP_DESIGN) NETLIST=$(SWEEP_NETLIST),four-state netlist $(SWEEP_NETLIST))

# reset_min in Verilator as tb/bench.mk builds it, one start for each
# +verilator+seed+N
TWO_STATE := $(SWEEPS)/two_state
two-state-sweep:
	rm -rf $(TWO_STATE)/runs && mkdir -p $(TWO_STATE)/runs
	$(MAKE) --no-print-directory -f tb/bench.mk BENCH_DIR=$(TWO_STATE) \
	  DESIGN_FILES="$$($(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(SWEEP_DESIGN))" \
	  BENCH_FILES="$$($(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(SWEEP_DESIGN))" \
	  $(TWO_STATE)/obj/V$(BENCH_TOP) > $(TWO_STATE)/build.log 2>&1 || { grep -m 20 %Error $(TWO_STATE)/build.log; exit 1; }
	$(PYTHON) -c 'import json, re, sys; design = json.load(open(sys.argv[1])); \
	  run = next(r for r in design["bench"]["plusargs"] if r.startswith("+test=reset_min")); \
	  period = design["clocks"][0]["period_ns"]; \
	  [print(f"test=reset_min {seed} " + re.sub(r"\+verilator\+seed\+\d+", f"+verilator+seed+{seed}", run) + f" +period_ns={period}") for seed in sys.argv[2:]]' \
	  $(SWEEP_DESIGN) $(TWO_STATE_SEEDS) > $(TWO_STATE)/runs/runs.txt
	echo "two-state RTL of $(SWEEP_DESIGN)" > $(TWO_STATE)/runs/source.txt
	$(call sweep,$(TWO_STATE)/runs,$(TWO_STATE_JOBS),$(TWO_STATE)/obj/V$(BENCH_TOP))

# The four-state run once on the RTL with the resampler's gate left on its
# plain enable. Seed 25 draws the start that holds the core logic reset low
# from time 0 with that gate closed.
GATE_RESET_FAULT := $(FAULTS)/gate_reset_dropped
FAULT_GATE_RESET = DESIGN_JSON=$(GATE_RESET_FAULT)/design.json BENCH_DIR=$(GATE_RESET_FAULT)/bench \
  tools/bench_four_state.sh 25 +test=reset_min
gate-reset-faults:
	$(call patched_rtl,$(GATE_RESET_FAULT),tests/faults/gate_reset_dropped.patch)
	$(call expect_failure,$(FAULT_GATE_RESET),BENCH FAIL reset_min: record 0)

# ---- Spare cells: begin ----

# Count, mix, ties, flop clocks and cover of the spare groups, on the placed
# layout unless SPARE_DEF names another (the routed $(B)/final.def).
SPARE_DEF ?= $(B)/3_place.def
SPARE_CHECK := $(PYTHON) scripts/spare_check.py
.PHONY: check-spares check-spares-fault check-spares-exemptions
check-spares:
	$(SPARE_CHECK) $(SPARE_DEF)
SPARE_ROUTED_DEF ?= $(B)/final.def
.PHONY: check-spares-routed
check-spares-routed:
	$(SPARE_CHECK) $(SPARE_ROUTED_DEF) $(if $(SPARE_USED),--used $(SPARE_USED))

# The check once on the placed layout, which must pass, and then on bad
# copies of it: the groups of one stretch of the logic region taken out, a
# cell of one group taken out, the flop's D tied high, an output joined to a
# tie net, the flop's clock on a tie net, the group count against another
# range, no flop allowed away from a register, a DEF cut before its nets and
# a missing DEF.
SPARE_FAULTS := $(FAULTS)/spares
SPARE_SOURCE ?= $(B)/3_place.def
SPARE_FAULT := $(PYTHON) tests/faults/spare_faults.py
SPARE_FIXTURE_CHECK = $(SPARE_CHECK) $(SPARE_FAULTS)/$(1).def
check-spares-fault:
	rm -rf $(SPARE_FAULTS) && mkdir -p $(SPARE_FAULTS)
	cp $(SPARE_SOURCE) $(SPARE_FAULTS)/spared.def
	$(call SPARE_FIXTURE_CHECK,spared)
	$(call expect_failure,$(call SPARE_FIXTURE_CHECK,spared) --max-away 0,flops beyond 25 um. more than 0)
	$(SPARE_FAULT) drop-region $(SPARE_FAULTS)/spared.def --box 2000 0 2700 1115 --out $(SPARE_FAULTS)/no_region.def
	$(call expect_failure,$(call SPARE_FIXTURE_CHECK,no_region),FAIL  a complete group within 250 um)
	$(SPARE_FAULT) drop-cell $(SPARE_FAULTS)/spared.def spare_05_xor2_2_0 --out $(SPARE_FAULTS)/no_xor.def
	$(call expect_failure,$(call SPARE_FIXTURE_CHECK,no_xor),group 05: xor2_2 0 for 1)
	$(SPARE_FAULT) retie $(SPARE_FAULTS)/spared.def spare_05_sdfrtp_2_0 D spare_05_hi --out $(SPARE_FAULTS)/d_high.def
	$(call expect_failure,$(call SPARE_FIXTURE_CHECK,d_high),spare_05_sdfrtp_2_0/D on spare_05_hi)
	$(SPARE_FAULT) retie $(SPARE_FAULTS)/spared.def spare_05_inv_2_0 Y spare_05_lo --out $(SPARE_FAULTS)/loaded.def
	$(call expect_failure,$(call SPARE_FIXTURE_CHECK,loaded),spare_05_inv_2_0/Y drives spare_05_lo)
	$(SPARE_FAULT) retie $(SPARE_FAULTS)/spared.def spare_05_sdfrtp_2_0 CLK spare_05_lo --out $(SPARE_FAULTS)/tied_clock.def
	$(call expect_failure,$(call SPARE_FIXTURE_CHECK,tied_clock),spare_05_sdfrtp_2_0/CLK on spare_05_lo. which reaches no register)
	$(call expect_failure,$(call SPARE_FIXTURE_CHECK,spared) --groups 70 80,FAIL  groups. 70 to 80: [0-9]* groups)
	sed '/^END NETS/,$$d' $(SPARE_FAULTS)/spared.def > $(SPARE_FAULTS)/cut.def
	$(call expect_failure,$(call SPARE_FIXTURE_CHECK,cut),no NETS section)
	$(call expect_failure,$(call SPARE_FIXTURE_CHECK,missing),cannot read)

# The checks that the spares would trip, each once on a copy of the placed
# layout and netlist with spare groups, which must pass, and once with one
# spare flop renamed out of the prefix, which must fail or, in the flow's
# stitch, be taken into a chain: the floorplan check, the scan shift
# simulation, and the flow's scan stitch and constraint check. The scan
# shift also runs once with a flop of the design taken off its chain, which
# must fail, and once with a spare flop joined to a chain as a metal change
# would join it, which must pass.
SPARE_NETLIST_SOURCE ?= $(B)/3_place.v
SPARE_EXEMPT := $(FAULTS)/spare_exemptions
SPARE_RENAMED := unused_05_sdfrtp_2_0
SPARE_FLOORPLAN = $(PYTHON) scripts/check_floorplan.py $(SPARE_EXEMPT)/$(1)/3_place.def --synth $(B)/synth.v \
  --lib $(LIB_SLOW) --tech-lef $(TECH_LEF) --cell-lef $(CELL_LEF) --macro-lef $(MACRO_LEF)
SPARE_SCAN = $(PYTHON) scripts/check_scan_shift.py --netlist $(SPARE_EXEMPT)/$(1)/3_place.v --pdk-root $(PDK_ROOT) \
  --work $(SPARE_EXEMPT)/$(1)/scan
define spare_flow
	SPARE_LAYOUT=$(SPARE_EXEMPT)/$(1)/3_place.def SPARE_REPORT=$(SPARE_EXEMPT)/$(1)/check_setup.rpt \
	  $(call run_openroad,tests/faults/spare_flow.tcl,$(SPARE_EXEMPT)/$(1)/flow.log)
	grep spare_flow: $(SPARE_EXEMPT)/$(1)/flow.log
endef
check-spares-exemptions:
	rm -rf $(SPARE_EXEMPT) && mkdir -p $(SPARE_EXEMPT)
	mkdir -p $(SPARE_EXEMPT)/spared
	cp $(SPARE_SOURCE) $(SPARE_EXEMPT)/spared/3_place.def
	cp $(SPARE_NETLIST_SOURCE) $(SPARE_EXEMPT)/spared/3_place.v
	$(SPARE_FAULT) rename $(SPARE_EXEMPT)/spared/3_place.def spare_05_sdfrtp_2_0 $(SPARE_RENAMED) \
	  --netlist $(SPARE_EXEMPT)/spared/3_place.v --out $(SPARE_EXEMPT)/renamed/3_place.def \
	  --netlist-out $(SPARE_EXEMPT)/renamed/3_place.v
	$(PYTHON) tests/scan/make_fault.py skip-scd --netlist $(SPARE_EXEMPT)/spared/3_place.v \
	  --pdk-root $(PDK_ROOT) --out $(SPARE_EXEMPT)/skip_scd/3_place.v
	$(call SPARE_FLOORPLAN,spared)
	$(call expect_failure,$(call SPARE_FLOORPLAN,renamed),1 scan flops on no chain. such as $(SPARE_RENAMED))
	$(call SPARE_SCAN,spared)
	$(call expect_failure,$(call SPARE_SCAN,renamed),scan flops are on no chain. such as $(SPARE_RENAMED))
	$(call expect_failure,$(call SPARE_SCAN,skip_scd),1 of [0-9]* scan flops are on no chain. such as u_)
	$(PYTHON) tests/scan/make_fault.py join-spare --spare spare_05_sdfrtp_2_0 --netlist $(SPARE_EXEMPT)/spared/3_place.v \
	  --pdk-root $(PDK_ROOT) --out $(SPARE_EXEMPT)/joined/3_place.v
	$(call SPARE_SCAN,joined)
	$(call spare_flow,spared)
	$(call spare_flow,renamed)
	grep -q "the stitch takes $(SPARE_RENAMED)" $(SPARE_EXEMPT)/renamed/flow.log
# ---- Spare cells: end ----

# ---- metal revision byte ----

# The eight revision ties of the ID register by name in the routed netlist,
# each net on the output that REVISION sets, loaded and read into its bit of
# the read data register.
REVISION ?= 0x01
REVISION_NETLIST ?= $(B)/final.v
REVISION_FAULT := $(FAULTS)/moved_tie
.PHONY: check-revision check-revision-fault unit-revision-fault
check-revision:
	$(PYTHON) scripts/check_revision.py $(REVISION_NETLIST) --revision $(REVISION) --lib $(LIB_SLOW) --lib $(MACRO_LIB)

# The check once on the netlist with the net of u_rev_3 moved from LO to HI,
# which must fail for 0x01 and pass for 0x09.
REVISION_CHECK = $(PYTHON) scripts/check_revision.py $(1) --revision $(2) --lib $(LIB_SLOW) --lib $(MACRO_LIB)
check-revision-fault:
	$(PYTHON) tests/faults/make_faults.py moved-tie $(REVISION_NETLIST) $(REVISION_FAULT)/final.v --instance u_regs/u_rev_3
	$(call expect_failure,$(call REVISION_CHECK,$(REVISION_FAULT)/final.v,0x01),u_rev_3 drives .* from HI.* expected LO)
	$(call REVISION_CHECK,$(REVISION_FAULT)/final.v,0x09)

# The revision unit test once on a register block whose read multiplexer
# takes the revision byte from a constant, as in release 2.0: a moved tie
# then reads the base ID.
unit-faults: unit-revision-fault
unit-revision-fault:
	rm -rf $(FAULTS)/revision_folded && mkdir -p $(FAULTS)/revision_folded
	cp --parents rtl/albatross_regs_core.sv rtl/albatross_regs.sv $(FAULTS)/revision_folded/
	patch -p1 -s -d $(FAULTS)/revision_folded < tests/faults/revision_folded.patch
	$(call expect_failure,RTL=$(FAULTS)/revision_folded/rtl tests/unit/revision/run.sh $(abspath $(FAULTS))/revision_folded/unit,u_rev_0 still reads the base ID)
