# Albatross-FMR sign-off limits, compact derivative at 90 MHz: the specification's targets with the core clock at 90 MHz, on the shorter strip
kind = "block"
kit = "sky130hd"

# about 23,000 cells at W = 16 after the first synthesis (36,000 was the
# estimate before it); twice that as the ceiling
cells = 46000

# setup at ss with OCV, hold there and at ff
[[corner]]
name = "ss_100C_1v60"
role = "slow"

[[corner]]
name = "tt_025C_1v80"
role = "typical"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met4"
top_supply_layer = "met5"

# SRAM power for IR analysis: the estimate of 6 mW at full access rate at
# 75 MHz, scaled to 90 MHz
[power]
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 7.2

[timing]
max_delay_ns = 12.0

# functional mode at 90 MHz, AXI4-Lite at half the core clock
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 11.111
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "axil_clk"
modes = ["func"]
period_ns = 22.222
uncertainty_ns = [0.05, 0.4]

# scan shift at 25 MHz on both clock ports
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.4]

# port budgets stay in ns: the neighbours' delays do not scale with this clock
# tile input, north edge
[[timing.port]]
name = "s_tile_*"
modes = ["func"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# result output, south edge
[[timing.port]]
name = "m_res_*"
modes = ["func"]
input_ns = [0.0, 5.3]
output_ns = [0.0, 5.3]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# AXI4-Lite, clocks, resets and scan, west edge
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 12.0]
output_ns = [0.0, 12.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# every port during scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 12.0]
output_ns = [0.0, 12.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# sustained run: cycles between result records
[[goal]]
figure = "bench_pair_cycles"
max = 15000

# outline of the compact derivative: height 1,115.20 um as the base, at
# most 3,538 um long
[[goal]]
figure = "die_area_um2"
max = 3946000

# power on the sustained workload at tt, and the macros' share of it
[[goal]]
figure = "power_mw"
max = 120

[[goal]]
figure = "macro_power_mw"
max = 79
