# albatross: min-delay paths between the two clocks, on sign-off's own files

source flow/lib/flow.tcl
set corner [flow_env INTERCLOCK_CORNER]

read_lef [flow_env TECH_LEF]
read_lef [flow_env CELL_LEF]
read_lef [flow_env INTERCLOCK_MACRO_LEF]
read_liberty [flow_env LIB_$corner]
read_liberty [flow_env INTERCLOCK_MACRO_LIB]
read_verilog [flow_env INTERCLOCK_NETLIST]
link_design albatross
read_spef [flow_env INTERCLOCK_SPEF]

# Every driver with a load must carry sign-off's extraction. Unused ports,
# tie outputs, macro outputs and antenna cells that drive nothing have no
# parasitics in the file, as in sign-off's own session.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {[regexp -all {Found \d+} $annotation] != 2} {
    error "interclock: cannot read report_parasitic_annotation"
}
set bare 0
set loaded_bare {}
foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    incr bare
    if {[llength [set driver [get_pins -quiet $name]]]} {
        set nets [get_nets -quiet -of_objects $driver]
    } elseif {[llength [get_ports -quiet $name]]} {
        set nets [get_nets -quiet $name]
    } else {
        error "interclock: cannot find the unannotated driver $name"
    }
    foreach net $nets {
        if {$net eq "NULL"} continue
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        if {[llength $loads]} {
            lappend loaded_bare $name
        }
    }
}
puts "unannotated drivers: $bare, with loads: [llength $loaded_bare]"
if {[llength $loaded_bare]} {
    error "interclock: drivers with loads but no parasitics: [lrange $loaded_bare 0 9]"
}

# Sign-off's copy of its constraints gives loads in fF, and names no unit.
set_cmd_units -time ns -capacitance fF
read_sdc [flow_env INTERCLOCK_SDC]
set_cmd_units -time ns -capacitance pF

# analysis as sign-off sets it, beside the constraints
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

proc interclock_clock {clock} {
    expr {$clock eq "NULL" || $clock eq "" ? "-" : [get_full_name $clock]}
}

proc interclock_rows {handle kind paths} {
    foreach path $paths {
        puts $handle [join [list $kind [$path check_role] \
            [interclock_clock [get_property $path startpoint_clock]] [interclock_clock [get_property $path endpoint_clock]] \
            [format %.6f [expr {[$path slack] * 1e9}]] \
            [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]] "\t"]
    }
}

set table [flow_env INTERCLOCK_PATHS]
set handle [open $table.part w]
puts $handle [join [list input netlist [file normalize [flow_env INTERCLOCK_NETLIST]]] "\t"]
puts $handle [join [list input parasitics [file normalize [flow_env INTERCLOCK_SPEF]]] "\t"]
puts $handle [join [list input constraints [file normalize [flow_env INTERCLOCK_SDC]]] "\t"]

# The worst min-delay path of every endpoint, whatever its clocks, as
# sign-off lists them. A path between the clocks can hide behind a worse
# path of one clock at the same endpoint, so each direction is searched
# again with the clocks named.
interclock_rows $handle worst [find_timing_paths -path_delay min -group_path_count 100000000 -endpoint_path_count 1]
foreach {from to} {axil_clk core_clk core_clk axil_clk} {
    interclock_rows $handle between \
        [find_timing_paths -path_delay min -from [get_clocks $from] -to [get_clocks $to] \
             -group_path_count 100000000 -endpoint_path_count 1]
}
puts $handle end
close $handle
file rename -force $table.part $table
