# albatross hand-off at one corner: the timing model from the layout and
# the parasitics of extract.tcl

set corner $::env(HANDOFF_CORNER)
set flow_corners [list $corner]
source flow/albatross/setup.tcl
flow_load final

# One corner's library alone: with several, a fast model gets slow delays.
puts "handoff: cell libraries [lsort [lmap library [get_libs sky130_fd_sc_hd__*] {get_name $library}]]"

read_spef [flow_env HANDOFF_SPEF]
report_parasitic_annotation

# The SDC's copy has no driving cells: the model would count the clock
# port's driver into every arc, and the chip drives the pins itself.
set ::clock_tree_built 1
read_sdc [flow_env HANDOFF_VIEW_SDC]
write_timing_model -library_name albatross_$corner -cell_name albatross [flow_env HANDOFF_LIB]

# Each tree's mean arrival at the registers, and the early and late arrival
# at the register nearest it, from which the SDC counts the port budgets.
set handle [open [flow_env HANDOFF_ARRIVAL] w]
foreach clock {core_clk axil_clk} {
    set reference [lindex [at_mean_arrival $clock] end]
    with_output_to_variable text [list report_arrival -digits 4 $reference]
    if {![regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
        error "handoff: no rising arrival of $clock at [get_full_name $reference]"
    }
    puts $handle [join [list $corner $clock [get_full_name $reference] [format %.4f [mean_clock_arrival $clock]] \
        $early $late] "\t"]
}
close $handle
