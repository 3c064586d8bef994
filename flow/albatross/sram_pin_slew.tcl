# albatross: transition at every SRAM input pin on extracted wires, at one corner

read_liberty $::env(CLOSURE_CELL_LIB)
read_liberty $::env(CLOSURE_SRAM_LIB)

set layout $::env(CLOSURE_LAYOUT)
if {[file extension $layout] eq ".def"} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(CELL_LEF)
    read_lef $::env(CLOSURE_SRAM_LEF)
    read_def $layout
} else {
    read_db $layout
}

# The timer's path divider can't be set from this script's commands, so
# the SPEF must use the layout's own.
set spef $::env(CLOSURE_SPEF)
set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
if {$divider ne "/"} {
    error "$spef: path divider $divider, the layout uses /"
}
read_spef $spef

# constraints of the mode, with the clock trees built and propagated
set ::clock_tree_built 1
source $::env(CLOSURE_SDC)
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}

# The SDC asked for clock arrivals before its loads were set, and the
# timer keeps each net's reduced model from then on, so the parasitics are
# read again.
read_spef $spef

# one line a pin
set pins [get_pins -filter "direction == input" u_mem_*/u_macro/*]
if {![llength $pins]} {
    error "no SRAM input pin matches u_mem_*/u_macro/*"
}
set handle [open $::env(CLOSURE_SLEWS) w]
puts $handle "# layout $layout, parasitics $spef, constraints $::env(CLOSURE_SDC)"
puts $handle [join {pin slew_max slew_max_rise slew_max_fall arrival_max} "\t"]
foreach pin $pins {
    set values [lmap property {slew_max slew_max_rise slew_max_fall arrival_max} { get_property $pin $property }]
    puts $handle [join [list [get_full_name $pin] {*}$values] "\t"]
}
close $handle
puts "sram_pin_slew: [llength $pins] pins written to $::env(CLOSURE_SLEWS)"
