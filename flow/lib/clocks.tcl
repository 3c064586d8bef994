# Clock trees: bare clock nets, balance between trees, buffer trees of
# static inputs, and the reports after the tree

proc flow_is_register {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        return 0
    }
    return [expr {[$inst findITerm CLK] ne "NULL" && [$inst findITerm GCLK] eq "NULL"}]
}

# Nets that reach register clock pins straight from a clock port or a clock
# gate, with no buffer of a tree between.
proc flow_bare_clock_nets {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![flow_is_register $inst]} continue
        set net [[$inst findITerm CLK] getNet]
        if {$net eq "NULL" || [dict exists $found [$net getName]]} continue
        set bare 0
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set bare 1
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "GCLK"} {
                set bare 1
            }
        }
        if {$bare} {
            dict set found [$net getName] 1
        }
    }
    return [dict keys $found]
}

# The net that a clock port drives, behind its port buffer if it has one.
proc flow_clock_root_net {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {[string match "sky130_fd_sc_hd__*buf_*" [[$inst getMaster] getName]]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal]} {
                    return [$iterm getNet]
                }
            }
        }
    }
    return $net
}

# Where a net's driver stands, in microns: its cell, or its port just
# inside the core.
proc flow_driver_location {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [flow_pin_center $iterm]
        }
    }
    set core [[ord::get_db_block] getCoreArea]
    set box [[lindex [$net getBTerms] 0] getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + 2000), [$core xMax] - 2000)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + 2000), [$core yMax] - 2000)}]
    return [list [flow_microns $x] [flow_microns $y]]
}

# Where the first load of a net stands, in microns. Delay cells go in at
# the top of a tree rather than at its port, so that the port's driver and
# not a small delay cell drives the wire in from the die's edge.
proc flow_load_location {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return [flow_pin_center $iterm]
        }
    }
    return [flow_driver_location $net]
}

# Brings the two trees' mean arrivals at the registers within tolerance at
# one corner: a delay cell comes out of the later tree if it has one, or
# goes in at the root of the earlier one. Wire values are the caller's.
proc flow_balance_trees {first second corner tolerance cell estimate} {
    set saved [expr {[info exists ::clock_tree_built] ? $::clock_tree_built : 0}]
    set ::clock_tree_built 1
    set last_gap ""
    for {set step 0} {$step < 24} {incr step} {
        set gap [expr {[mean_clock_arrival $first $corner] - [mean_clock_arrival $second $corner]}]
        puts [format "cts: %s %+.3f ns from %s at %s" $first $gap $second $corner]
        if {abs($gap) <= $tolerance} break
        # A step that passes the other tree by more than the gap it closed is taken back.
        if {$last_gap ne "" && $gap * $last_gap < 0 && abs($gap) > abs($last_gap)} {
            flow_undo_balance_step
            {*}$estimate
            break
        }
        set early [expr {$gap > 0 ? $second : $first}]
        set late [expr {$gap > 0 ? $first : $second}]
        set removable [flow_delay_cells $late]
        if {[llength $removable]} {
            set name [lindex $removable end]
            # A delay cell worth more than twice the gap would leave the
            # trees further apart once taken out, and an undo puts it back
            # at another place with another delay, so it stays.
            set inst [[ord::get_db_block] findInst $name]
            set delay [expr {[flow_pin_arrival [flow_output_iterm $inst] $late $corner] - \
                [flow_pin_arrival [$inst findITerm A] $late $corner]}]
            if {$delay > 2 * abs($gap)} {
                puts [format "cts: %s kept, its %.3f ns would overshoot" $name $delay]
                break
            }
            set ::flow_balance_undo [list add $late $name [[[[ord::get_db_block] findInst $name] getMaster] getName]]
            remove_buffers [list $name]
        } else {
            set root [flow_clock_root_net $early]
            set name ${early}_delay[llength [flow_delay_cells $early]]
            insert_buffer -buffer_cell $cell -net [$root getName] -buffer_name $name -net_name ${name}_out \
                -location [flow_load_location $root]
            set ::flow_balance_undo [list remove $early [lindex [flow_delay_cells $early] end]]
        }
        {*}$estimate
        set last_gap $gap
    }
    foreach other [lmap scene [sta::scenes] { $scene name }] {
        puts [format "cts: %s %+.3f ns from %s at %s" $first \
            [expr {[mean_clock_arrival $first $other] - [mean_clock_arrival $second $other]}] $second $other]
    }
    set ::clock_tree_built $saved
}

proc flow_undo_balance_step {} {
    lassign $::flow_balance_undo action clock name master
    if {$action eq "remove"} {
        remove_buffers [list $name]
    } else {
        set root [flow_clock_root_net $clock]
        insert_buffer -buffer_cell $master -net [$root getName] -buffer_name $name -net_name ${name}_out \
            -location [flow_load_location $root]
    }
    puts "cts: last step taken back ($action $name)"
}

# Delay cells at a tree's root, oldest first.
proc flow_delay_cells {clock} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match "${clock}_delay*" [$inst getName]]} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}

# A static input such as scan_en still needs a buffer tree, which checks
# under its case analysis don't see: every net behind the port has at most
# max_loads loads and a slew within the limit with the case lifted.
proc flow_check_buffer_tree {port max_slew {max_loads 40}} {
    unset_case_analysis [get_ports $port]
    set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
    set faults {}
    set count 0
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        incr count
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            incr loads
            set inst [$iterm getInst]
            set slew [get_property [sta::db_to_sta_pin $iterm] slew_max]
            if {$slew > $max_slew} {
                lappend faults "[$inst getName]/[[$iterm getMTerm] getName] slew [format %.3f $slew] ns"
            }
            if {[regexp {__(buf|inv|clkbuf|clkinv)_} [[$inst getMaster] getName]]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend nets [$out getNet]
                    }
                }
            }
        }
        if {$loads > $max_loads} {
            lappend faults "[$net getName] drives $loads loads"
        }
    }
    set_case_analysis 0 [get_ports $port]
    if {[llength $faults]} {
        error "flow: the buffer tree of $port has [llength $faults] faults, such as [lindex $faults 0]"
    }
    puts "flow: $port drives a tree of $count nets"
}

# Clock latency of every register at each corner, midway between early and
# late, with a mark on the registers that ports reach or are reached from.
proc flow_report_clocks {file corners clock_ports} {
    set on_port {}
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {$name in $clock_ports} continue
        if {[get_property $port direction] eq "input"} {
            foreach pin [get_fanout -from $port -endpoints_only] {
                set cell [get_cells -quiet -of_objects $pin]
                if {$cell eq ""} continue
                foreach clock_pin [get_pins -quiet -of_objects $cell -filter "is_clock"] {
                    dict set on_port [get_full_name $clock_pin] 1
                }
            }
        } else {
            foreach pin [get_fanin -to $port -startpoints_only] {
                dict set on_port [get_full_name $pin] 1
            }
        }
    }
    set handle [open $file w]
    puts $handle "clock\tcorner\tpin\tlatency_ns\tport_path"
    foreach clock $clock_ports {
        foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
            if {[get_property [get_cells -of_objects $pin] is_macro]} continue
            set name [get_full_name $pin]
            foreach corner $corners {
                with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
                if {![regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} continue
                puts $handle [format "%s\t%s\t%s\t%.4f\t%d" $clock $corner $name [expr {($early + $late) / 2}] \
                    [dict exists $on_port $name]]
            }
        }
    }
    close $handle
}
