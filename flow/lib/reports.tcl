# Reports of a stage at each corner

# Worst slack of check kinds at one corner, over every path group.
proc flow_worst_slack {kinds corner} {
    with_output_to_variable text [list report_check_types -scenes $corner {*}[lmap kind $kinds { string cat - $kind }] \
        -format slack_only]
    set worst ""
    foreach line [split $text "\n"] {
        if {[regexp {^\S.*\s(-?[0-9.]+)$} $line -> slack] && ![string match "Group*" $line]} {
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
    }
    return $worst
}

# Summary, worst paths and limits at each corner.
proc flow_report_timing {prefix corners} {
    set summary {}
    foreach corner $corners {
        lappend summary [format "%-14s setup %7s  hold %7s" $corner [flow_worst_slack {max_delay recovery} $corner] \
            [flow_worst_slack {min_delay removal} $corner]]
        report_checks -path_delay max -scenes $corner -group_path_count 20 -sort_by_slack -fields {slew cap fanout} \
            -digits 3 > $prefix.$corner.setup.rpt
        report_checks -path_delay min -scenes $corner -group_path_count 20 -sort_by_slack -fields {slew cap fanout} \
            -digits 3 > $prefix.$corner.hold.rpt
    }
    with_output_to_variable setup_tns {report_tns -max -digits 3}
    with_output_to_variable hold_tns {report_tns -min -digits 3}
    lappend summary [string trim $setup_tns] [string trim $hold_tns]
    set handle [open $prefix.summary.rpt w]
    puts $handle [join $summary "\n"]
    close $handle
    puts [join $summary "\n"]
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.electrical.rpt
    report_design_area > $prefix.area.rpt
}

# Extraction for the reports: one set of wire values, read at every corner.
proc flow_extract {rules spef corners} {
    extract_parasitics -ext_model_file $rules
    write_spef $spef
    foreach corner $corners {
        read_spef -corner $corner $spef
    }
}
