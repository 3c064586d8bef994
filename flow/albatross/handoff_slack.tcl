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

# The worst path from each input to each of its endpoints and the worst path
# to each output, setup and hold, into a table. The first row of a port and
# check need not be its worst: the reader takes the least slack.
proc handoff_port_paths {file corner} {
    set handle [open $file w]
    puts $handle "port\tcorner\tcheck\tslack_ns\tstartpoint\tendpoint"
    foreach name [lsort -dictionary [lmap port [get_ports *] {get_full_name $port}]] {
        set port [get_ports $name]
        set option [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
        foreach {side check} {max setup min hold} {
            set paths [find_timing_paths $option $port -path_delay $side -group_path_count 1000000 -endpoint_path_count 1]
            foreach path $paths {
                puts $handle [join [list $name $corner $check [format %.4f [get_property $path slack]] \
                    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]] "\t"]
            }
        }
    }
    close $handle
}
