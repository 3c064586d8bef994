# Worst setup and hold slack of every port, into a table

proc handoff_port_slack {file corner} {
    set handle [open $file w]
    puts $handle "port\tcorner\tsetup_ns\thold_ns"
    foreach name [lsort -dictionary [lmap port [get_ports *] {get_full_name $port}]] {
        set port [get_ports $name]
        set option [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
        set slacks {}
        foreach side {max min} {
            set paths [find_timing_paths $option $port -path_delay $side]
            lappend slacks [expr {[llength $paths] ? [format %.4f [get_property [lindex $paths 0] slack]] : "-"}]
        }
        puts $handle [join [list $name $corner {*}$slacks] "\t"]
    }
    close $handle
}
