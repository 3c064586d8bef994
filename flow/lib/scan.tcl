# Scan: swap flops for scan flops, stitch chains by location

# plain flop kind and its scan twin in sky130_fd_sc_hd
set ::scan_twins {
    dfxtp sdfxtp  dfxbp sdfxbp  dfrtp sdfrtp  dfrbp sdfrbp  dfstp sdfstp
    dfsbp sdfsbp  dfbbp sdfbbp  dfbbn sdfbbn  dfrtn sdfrtn  edfxtp sedfxtp
    edfxbp sedfxbp
}

proc scan_port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# Replaces every flop by its scan twin of the same drive, keeping its name
# and connections; SCE goes to scan_en and SCD stays open until stitching.
proc flow_scan_swap {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set scan_enable [scan_port_net scan_en]
    set swapped 0
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![regexp {^sky130_fd_sc_hd__([a-z]+)_(\d+)$} $master_name -> kind drive]} continue
        if {![dict exists $::scan_twins $kind]} continue
        set twin [$db findMaster sky130_fd_sc_hd__[dict get $::scan_twins $kind]_$drive]
        if {$twin eq "NULL"} {
            set twin [$db findMaster sky130_fd_sc_hd__[dict get $::scan_twins $kind]_1]
        }
        if {$twin eq "NULL"} {
            error "scan: no scan twin for $master_name"
        }
        set connections {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$iterm isSpecial]} {
                lappend connections [[$iterm getMTerm] getName] $net
            }
        }
        set name [$inst getName]
        set dont_touch [$inst isDoNotTouch]
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $twin $name]
        foreach {pin net} $connections {
            [$scan findITerm $pin] connect $net
        }
        [$scan findITerm SCE] connect $scan_enable
        $scan setDoNotTouch $dont_touch
        incr swapped
    }
    puts "scan: $swapped flops swapped for scan flops"
    return $swapped
}

proc scan_flops {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst findITerm SCD] ne "NULL"} {
            lappend found $inst
        }
    }
    return $found
}

# The clock port behind a register, through buffers, inverters and clock gates.
proc scan_clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set cell [$driver getInst]
        set input ""
        foreach pin {CLK A} {
            if {[$cell findITerm $pin] ne "NULL"} {
                set input [$cell findITerm $pin]
                break
            }
        }
        if {$input eq ""} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

proc scan_falling_edge {inst} {
    return [regexp {__s?e?df[a-z]*n_\d+$} [[$inst getMaster] getName]]
}

proc scan_q_net {inst} {
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
        $q connect $net
    }
    return $net
}

# A flop whose output feeds nothing but the data pin of one other flop of
# the same clock (a synchronizer's first stage, say) is followed by that flop
# in the chain, so no chain leaves such a stage for a foreign load.
proc scan_successor {inst domain_of} {
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        return ""
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1} {
        return ""
    }
    set load [lindex $loads 0]
    set next [$load getInst]
    if {[[$load getMTerm] getName] ne "D" || ![dict exists $domain_of $next]} {
        return ""
    }
    if {[dict get $domain_of $next] ne [dict get $domain_of $inst]} {
        return ""
    }
    return $next
}

proc scan_location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Orders units in a band as a loop from the west end: eastwards through the
# upper half, back westwards through the lower half.
proc scan_loop {units} {
    set by_y [lsort -integer -index 2 $units]
    set half [expr {[llength $by_y] / 2}]
    set lower [lrange $by_y 0 [expr {$half - 1}]]
    set upper [lrange $by_y $half end]
    return [concat [lsort -integer -index 1 $upper] [lsort -integer -decreasing -index 1 $lower]]
}

# Stitches chains by location. chains is a list of {clock count}: each
# clock's registers are split into that many chains, numbered in list order.
proc flow_scan_stitch {chains} {
    set block [ord::get_db_block]
    set domain_of {}
    foreach inst [scan_flops] {
        set root [scan_clock_root $inst]
        if {$root eq ""} {
            error "scan: no clock port found behind [$inst getName]"
        }
        dict set domain_of $inst $root
    }

    # units: a flop with the flops that must follow it
    set followed {}
    set next_of {}
    dict for {inst root} $domain_of {
        set next [scan_successor $inst $domain_of]
        if {$next ne "" && ![dict exists $followed $next]} {
            dict set next_of $inst $next
            dict set followed $next 1
        }
    }
    set units {}
    dict for {inst root} $domain_of {
        if {[dict exists $followed $inst]} continue
        set members [list $inst]
        set member $inst
        while {[dict exists $next_of $member]} {
            set member [dict get $next_of $member]
            lappend members $member
        }
        lassign [scan_location $inst] x y
        dict lappend units $root [list $members $x $y [scan_falling_edge $inst]]
    }

    set index 0
    foreach {clock count} $chains {
        if {![dict exists $units $clock]} {
            error "scan: no registers on $clock"
        }
        # bands of equal flop counts, from south to north
        set clock_units [lsort -integer -index 2 [dict get $units $clock]]
        set total 0
        foreach unit $clock_units {
            incr total [llength [lindex $unit 0]]
        }
        set bands [lrepeat $count {}]
        set done 0
        foreach unit $clock_units {
            set band [expr {min($count - 1, $done * $count / $total)}]
            lset bands $band [concat [lindex $bands $band] [list $unit]]
            incr done [llength [lindex $unit 0]]
        }
        for {set band 0} {$band < $count} {incr band} {
            set ordered [scan_loop [lindex $bands $band]]
            # falling-edge registers shift first, so no lockup latch is needed
            set falling [lsearch -all -inline -index 3 $ordered 1]
            set rising [lsearch -all -inline -index 3 $ordered 0]
            set flops {}
            foreach unit [concat $falling $rising] {
                lappend flops {*}[lindex $unit 0]
            }
            scan_connect_chain $index $flops
            incr index
        }
        dict unset units $clock
    }
    if {[dict size $units]} {
        error "scan: registers of [dict keys $units] are on no chain"
    }
}

proc scan_connect_chain {index flops} {
    set block [ord::get_db_block]
    set previous [scan_port_net scan_in\[$index\]]
    foreach inst $flops {
        set scd [$inst findITerm SCD]
        $scd disconnect
        $scd connect $previous
        set previous [scan_q_net $inst]
    }

    # The chain's tail replaces the tie on its output gate.
    set gate [flow_find_inst u_scan_out_gate_$index/u_and]
    if {$gate eq "NULL"} {
        error "scan: no output gate u_scan_out_gate_$index/u_and"
    }
    set pin [$gate findITerm B]
    set old [$pin getNet]
    $pin disconnect
    if {$old ne "NULL"} {
        scan_drop_tie $old
    }
    $pin connect $previous
    puts "scan: chain $index has [llength $flops] flops, from [[lindex $flops 0] getName] to [[lindex $flops end] getName]"
}

# Removes a tie cell and its net once nothing reads them.
proc scan_drop_tie {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__conb_1" && [llength [$inst getITerms]] > 0} {
            set used 0
            foreach other [$inst getITerms] {
                if {[$other getNet] ne "NULL" && [$other getNet] ne $net && ![$other isSpecial]} {
                    set used 1
                }
            }
            if {!$used} {
                odb::dbInst_destroy $inst
            }
        }
    }
    odb::dbNet_destroy $net
}
