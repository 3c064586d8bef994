# albatross: worst slack of the paths between the two clocks at one corner,
# which bounds the skew that the chip may leave between the clock ports

source flow/lib/flow.tcl
set corner [flow_env HANDOFF_CORNER]

read_liberty [flow_env LIB_$corner]
read_liberty [flow_env MACRO_LIB]
read_verilog [flow_env HANDOFF_NETLIST]
link_design albatross
read_spef [flow_env HANDOFF_SPEF]
read_sdc [flow_env HANDOFF_SDC]

set handle [open [flow_env CLOCK_RELATION] w]
foreach {from to} {core_clk axil_clk axil_clk core_clk} {
    foreach check {max min} {
        set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $check -group_path_count 1]
        if {[llength $paths] == 0} {
            error "no $check path from $from to $to"
        }
        set path [lindex $paths 0]
        puts $handle [format "%s\t%s\t%s\t%s\t%.4f\t%s" $corner $from $to [expr {$check eq "max" ? "setup" : "hold"}] \
            [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    }
}
close $handle
