# albatross: libraries, layers and wire values for every stage

source flow/lib/flow.tcl
source flow/lib/scan.tcl
source flow/lib/macros.tcl
source flow/lib/checks.tcl
source flow/lib/clocks.tcl
source flow/lib/reports.tcl
source flow/lib/trunk.tcl
source flow/lib/spares.tcl

set design_top albatross
set flow_build [flow_env FLOW_BUILD]

flow_read_technology
flow_read_libraries $flow_corners

# Signals route on met1 to met4; met5 carries the power grid alone.
set signal_layers met1-met4
set clock_layers met3-met4

# Estimates take the slow corner's wire values, signals on met2 and met3,
# clocks on met3 and met4.
set wire_signal_layers {met2 met3}
set wire_clock_layers {met3 met4}

# The reset ports are asynchronous and bounded by set_max_delay alone.
set asynchronous_inputs {core_rst_n axil_rst_n}

# conb_1 and and2_0 abutting some cells break the npc spacing rule (npc.2),
# so they keep a site free on each side in every legalization from the
# clock tree on.
set padded_masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0}

# Cells that balance the branches of the clock trunk at their roots.
set clock_delay_cells {
    sky130_fd_sc_hd__buf_16 sky130_fd_sc_hd__buf_12 sky130_fd_sc_hd__buf_8 sky130_fd_sc_hd__buf_6
    sky130_fd_sc_hd__buf_4 sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__clkbuf_16
    sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__bufbuf_16
    sky130_fd_sc_hd__bufbuf_8 sky130_fd_sc_hd__dlymetal6s2s_1 sky130_fd_sc_hd__dlymetal6s4s_1
    sky130_fd_sc_hd__dlymetal6s6s_1 sky130_fd_sc_hd__clkdlybuf4s15_2 sky130_fd_sc_hd__clkdlybuf4s15_1
    sky130_fd_sc_hd__clkdlybuf4s18_2 sky130_fd_sc_hd__clkdlybuf4s18_1 sky130_fd_sc_hd__clkdlybuf4s25_2
    sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__dlygate4sd1_1 sky130_fd_sc_hd__dlygate4sd2_1
    sky130_fd_sc_hd__clkdlybuf4s50_2 sky130_fd_sc_hd__clkdlybuf4s50_1 sky130_fd_sc_hd__dlygate4sd3_1
}

# Sizes that a branch's driver may take, by kind.
set clock_driver_sizes {
    inverter {
        sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__inv_16
        sky130_fd_sc_hd__inv_12 sky130_fd_sc_hd__inv_8 sky130_fd_sc_hd__inv_6 sky130_fd_sc_hd__inv_4
    }
    buffer {
        sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__buf_16
        sky130_fd_sc_hd__buf_12 sky130_fd_sc_hd__buf_8 sky130_fd_sc_hd__buf_6 sky130_fd_sc_hd__buf_4
    }
    other {}
}
