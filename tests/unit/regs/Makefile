# Register block unit test
ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/unit_regs
SEEDS ?= 1 2 3 4 5
RTL := $(ROOT)/rtl/albatross_reset_sync.sv $(ROOT)/rtl/albatross_regs_core.sv $(ROOT)/rtl/albatross_regs.sv
PDK_ROOT ?= /opt/pdk
CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
VERILATOR_FLAGS := --binary --timing -j 2 --top-module albatross_regs_tb \
	--x-assign unique --x-initial unique -Wno-fatal -Wno-UNUSEDSIGNAL \
	--output-split-cfuncs 0 -DFUNCTIONAL -DUNIT_DELAY= -Wno-TIMESCALEMOD \
	-v $(CELLS)/primitives.v -v $(CELLS)/sky130_fd_sc_hd.v

.PHONY: run
run: $(BUILD)/obj/Valbatross_regs_tb
	for seed in $(SEEDS); do \
	  $< +verilator+seed+$$seed +verilator+rand+reset+2 +seed=$$seed > $(BUILD)/seed_$$seed.log 2>&1 || \
	    { tail -20 $(BUILD)/seed_$$seed.log; exit 1; }; \
	  grep -E '^(writes|PASS)' $(BUILD)/seed_$$seed.log; \
	done

$(BUILD)/obj/Valbatross_regs_tb: $(RTL) albatross_regs_tb.sv
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) --Mdir $(BUILD)/obj $(RTL) albatross_regs_tb.sv > $(BUILD)/build.log 2>&1 || \
	  { tail -40 $(BUILD)/build.log; exit 1; }
