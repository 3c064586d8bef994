# albatross functional mode

# clocks
# One set of constraints serves both speed grades, and only the periods
# differ. CORE_PERIOD is 11.111 for the 90 MHz grade and 13.333 for the
# 75 MHz grade, and the layout is built against the first.
set core_period $::env(CORE_PERIOD)
set axil_period [format %.3f [expr {2 * $core_period}]]
create_clock -name core_clk -period $core_period [get_ports core_clk]

# The AXI4-Lite clock comes from the same divider as core_clk and rises with
# it, so it is created on its own port with the same origin and every path
# between the two clocks is timed as synchronous.
create_clock -name axil_clk -period $axil_period -waveform [list 0 $core_period] [get_ports axil_clk]

set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# The chip may let either clock lead the other by up to 0.1 ns beyond the
# 0.05 ns above. The flow's hold repair stops at a small positive slack, so
# that margin is stated here for every path between the two clocks.
set_clock_uncertainty -hold -from core_clk -to axil_clk 0.15
set_clock_uncertainty -hold -from axil_clk -to core_clk 0.15

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical Liberty view only, which stands in at every corner,
# so its arcs get a derate of 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]

# Scan is off in this mode. Holding scan_mode at 0 also blocks every path
# into the scan outputs at their gates.
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# drivers and loads at the ports
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_inputs]
set_load 0.010 [all_outputs]

# slew limit
# The macro Liberty limits the SRAM address and mask pins to 40 ps, which no
# kit cell meets at ss, so the flow reads a copy without that limit. The SDC
# can't name a pin's limit, so those pins are held to this design-wide one;
# each has a strong driver placed at the pin, well inside it.
set_max_transition 0.75 [current_design]

# port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set axil_outside [at_mean_arrival axil_clk]

# tile input, north edge
set tile_inputs [get_ports {s_tile_tdata[*] s_tile_tvalid s_tile_tlast s_tile_tuser[*]}]
set_input_delay {*}$core_outside -max 6.0 $tile_inputs
set_input_delay {*}$core_outside -min 0.0 $tile_inputs
set_output_delay {*}$core_outside -max 6.0 [get_ports s_tile_tready]
set_output_delay {*}$core_outside -min 0.0 [get_ports s_tile_tready]

# result output, south edge
set result_outputs [get_ports {m_res_tdata[*] m_res_tvalid}]
set_output_delay {*}$core_outside -max 5.3 $result_outputs
set_output_delay {*}$core_outside -min 0.0 $result_outputs
set_input_delay {*}$core_outside -max 5.3 [get_ports m_res_tready]
set_input_delay {*}$core_outside -min 0.0 [get_ports m_res_tready]

# AXI4-Lite, west edge
set axil_inputs [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid}]
set_input_delay {*}$axil_outside -max 12.0 $axil_inputs
set_input_delay {*}$axil_outside -min 0.0 $axil_inputs
set_output_delay {*}$axil_outside -max 12.0 $axil_outputs
set_output_delay {*}$axil_outside -min 0.0 $axil_outputs

# scan, west edge
# Every chain starts on core_clk registers. Chain 3 ends on the axil_clk
# registers, behind a lockup latch, and the others end on core_clk ones.
set core_scan [get_ports {scan_en scan_mode scan_in[*]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max 12.0 $core_scan
set_input_delay {*}$core_outside -min 0.0 $core_scan
set_output_delay {*}$core_outside -max 12.0 $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs
set_output_delay {*}$axil_outside -max 12.0 [get_ports {scan_out[3]}]
set_output_delay {*}$axil_outside -min 0.0 [get_ports {scan_out[3]}]

# With scan_en held at 0 every scan flop loads its D input, so a scan input
# never reaches captured data in this mode; the scan mux sits inside the
# cell, where case analysis can't block it. The equivalence proof with
# scan_en at 0 shows that no register or output depends on scan_in. Hold
# stays checked.
set_false_path -setup -from [get_ports {scan_in[*]}]

# resets
# Both reset ports are asynchronous. Each is bounded from its pin to the
# synchronizer and, in scan mode, through the bypass to every register that
# it clears. Hold is not checked on an asynchronous input.
set reset_ports [get_ports {core_rst_n axil_rst_n}]
set_max_delay 12.0 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports
