# Power while the core reset is held, at tt on sign-off's extraction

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

# clock gates by cell, sorted into unit gates and macro port gates by name
set unit_gates {}
set macro_gates {}
foreach gate [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__*dlclkp_*"] {
    set name [string map {\\ ""} [get_full_name $gate]]
    if {[regexp {^u_cg_(fft|cordic|resamp|corr)/u_icg$} $name]} {
        lappend unit_gates $gate
    } elseif {[regexp {^u_mem_\w+/u_cg_clk[01]/u_icg$} $name]} {
        lappend macro_gates $gate
    } else {
        error "reset_power: clock gate $name is neither a unit gate nor a macro port gate"
    }
}
if {[llength $unit_gates] != 4} {
    error "reset_power: [llength $unit_gates] unit clock gates, four expected"
}
if {[llength $macro_gates] == 0} {
    error "reset_power: no macro port clock gate"
}
puts "reset_power: [llength $unit_gates] unit clock gates, [llength $macro_gates] macro port clock gates"

# Each gate's enable and gated clock are set, so that neither comes from the
# timer's own guess through the reset logic.
proc reset_power_gates {gates state} {
    set enables [get_pins -of_objects $gates -filter "lib_pin_name == GATE"]
    set gated [get_pins -of_objects $gates -filter "lib_pin_name == GCLK"]
    if {[llength $enables] != [llength $gates] || [llength $gated] != [llength $gates]} {
        error "reset_power: cannot find the GATE and GCLK pins of every clock gate"
    }
    if {$state eq "open"} {
        set_power_activity -pins $enables -activity 0 -duty 1
        set_power_activity -pins $gated -activity 2 -duty 0.5 -clock [get_clocks core_clk]
    } else {
        set_power_activity -pins $enables -activity 0 -duty 0
        set_power_activity -pins $gated -activity 0 -duty 0
    }
}

# held reset: unit gates open, macro gates closed
set out [flow_env RESET_POWER_OUT]
reset_power_gates $unit_gates open
reset_power_gates $macro_gates closed
report_power -digits 6 > $out.held.rpt

# the macro clocks running, as release 1.2 ran them
reset_power_gates $macro_gates open
report_power -digits 6 > $out.running.rpt
