# Power while the core reset is held, at tt on sign-off's extraction: every
# input but the clocks is still, and the unit clock gates are held closed,
# as release 1.1 holds them, or open, as the ECO holds them.

source flow/lib/flow.tcl
flow_read_technology
read_liberty [flow_env LIB_tt_025C_1v80]
read_liberty [flow_env MACRO_LIB]
read_def [flow_env RESET_POWER_DEF]
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef [flow_env RESET_POWER_SPEF]

# inputs still
set_power_activity -input -activity 0 -duty 0
set gates [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp_*"]
if {[llength $gates] != 4} {
    error "reset_power: [llength $gates] clock gates, four expected"
}

# Each gate's enable and gated clock are set for both states, so that
# neither comes from the timer's own guess through the new OR cells.
set out [flow_env RESET_POWER_OUT]
set enables [get_pins -of_objects $gates -filter "lib_pin_name == GATE"]
set gated [get_pins -of_objects $gates -filter "lib_pin_name == GCLK"]
foreach state {closed open} {
    if {$state eq "open"} {
        set_power_activity -pins $enables -activity 0 -duty 1
        set_power_activity -pins $gated -activity 2 -duty 0.5 -clock [get_clocks core_clk]
    } else {
        set_power_activity -pins $enables -activity 0 -duty 0
        set_power_activity -pins $gated -activity 0 -duty 0
    }
    report_power -digits 6 > $out.$state.rpt
}
