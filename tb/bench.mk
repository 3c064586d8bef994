# Testbench build and runs in Verilator, from the project's root.
#   make -f tb/bench.mk bench                  every run that design.json lists
#   make -f tb/bench.mk bench-one RUN='+test=regs +seed=2'

BENCH_DIR ?= build/bench
PDK_ROOT ?= /opt/pdk
KIT_VERILOG := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SRAM_MODEL := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v

design_key = $(shell python3 -c 'import json; d = json.load(open("design.json")); print($(1))')
DESIGN_FILES := $(call design_key," ".join(d["files"]))
BENCH_FILES := $(call design_key," ".join(d["bench"]["files"]))
BENCH_TOP := $(call design_key,d["bench"]["top"])
PERIOD_NS := $(call design_key,d["clocks"][0]["period_ns"])
BENCH_BIN := $(BENCH_DIR)/obj/V$(BENCH_TOP)

$(BENCH_BIN): $(DESIGN_FILES) $(BENCH_FILES)
	verilator --binary --timing -Wno-fatal -j 2 -DFUNCTIONAL -DUNIT_DELAY= \
	  --top-module $(BENCH_TOP) -Mdir $(BENCH_DIR)/obj \
	  $(KIT_VERILOG)/primitives.v $(KIT_VERILOG)/sky130_fd_sc_hd.v $(SRAM_MODEL) \
	  $(DESIGN_FILES) $(BENCH_FILES)

.PHONY: bench bench-one
bench: $(BENCH_BIN)
	@python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' | \
	while read -r run; do \
	  log=$(BENCH_DIR)/$$(echo $$run | tr -d '+' | tr ' =,' '___').log; \
	  /usr/bin/time -f %e -o $$log.time $(BENCH_BIN) $$run +period_ns=$(PERIOD_NS) > $$log 2>&1; \
	  echo "$$run: $$(grep -v '^- ' $$log | tail -n 1), $$(tail -n 1 $$log.time) s"; \
	done

bench-one: $(BENCH_BIN)
	$(BENCH_BIN) $(RUN) +period_ns=$(PERIOD_NS)
