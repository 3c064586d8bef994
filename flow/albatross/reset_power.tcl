# Power while the core reset is held, at tt on sign-off's extraction: every
# input but the clocks is still, and the unit clock gates are held closed,
# as release 1.1 holds them, or open, as the ECO holds them. The clock trees
# are the clock nets' cells, the gated registers those behind a gate.

source flow/lib/flow.tcl
flow_read_technology
read_liberty [flow_env LIB_tt_025C_1v80]
read_liberty [flow_env MACRO_LIB]
read_def [flow_env RESET_POWER_DEF]
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef [flow_env RESET_POWER_SPEF]

# inputs still, the reset held asserted at the register block's mux
set_power_activity -input -activity 0 -duty 0
set_case_analysis 0 [get_ports core_rst_n]
set gates [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp_*"]
if {[llength $gates] != 4} {
    error "reset_power: [llength $gates] clock gates, four expected"
}

set out [flow_env RESET_POWER_OUT]
foreach state {closed open} {
    set value [expr {$state eq "open" ? 1 : 0}]
    foreach gate $gates {
        set_case_analysis $value [get_pins -of_objects $gate -filter "lib_pin_name == GATE"]
        set_case_analysis 0 [get_pins -of_objects $gate -filter "lib_pin_name == SCE"]
    }
    # The timer gives a gated clock no activity of its own: an open gate
    # passes core_clk's two edges a period.
    if {$state eq "open"} {
        set_power_activity -pins [get_pins -of_objects $gates -filter "lib_pin_name == GCLK"] -activity 2 -duty 0.5 \
            -clock [get_clocks core_clk]
    }
    report_power -digits 6 > $out.$state.rpt
}
