# Project checks beyond sign-off, included by the Makefile after tools/tools.mk

CHECKS := build/checks
KIT_VERILOG := $(KIT)/libs.ref/sky130_fd_sc_hd/verilog
SRAM_MODEL := $(KIT)/libs.ref/sky130_sram_macros/verilog/$(SRAM).v
XCHECK_SEED ?= 1

# bench of design.json, or the top-level testbench until it is named there
BENCH_TOP := $(shell $(PYTHON) -c 'import json; b = json.load(open("design.json"))["bench"]; print(b["top"] if b else "albatross_tb")')
BENCH_FILES := $(shell $(PYTHON) -c 'import json; b = json.load(open("design.json"))["bench"]; print(" ".join(b["files"]) if b else "tb/albatross_tb.sv")')
BENCH_PERIOD := $(shell $(PYTHON) -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
BENCH_BUILD := $(CHECKS)/bench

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
	tools/xcheck.sh "" $(XCHECK_SEED)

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

# scan shift through every chain, of the placed netlist unless SCAN_NETLIST names another
SCAN_NETLIST ?= $(B)/3_place.v
.PHONY: check-scan
check-scan:
	$(PYTHON) scripts/check_scan_shift.py --netlist $(SCAN_NETLIST) --pdk-root $(PDK_ROOT)

# unit tests of the FFT, CORDIC, correlator, resampler, register block, SRAM
# wrapper and scan output gate, and the top-level smoke test
UNIT_BUILD := $(CHECKS)/unit
UNIT_AT_WIDTH := fft cordic corr resamp top
UNIT_PLAIN := sram scan_out_gate tile_in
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
