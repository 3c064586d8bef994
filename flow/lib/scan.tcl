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

# Every scan flop but the spares, which stay off the chains with their
# inputs tied until a metal change joins one.
proc scan_flops {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst findITerm SCD] ne "NULL" && ![string match spare_* [$inst getName]]} {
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

# Stitches count chains of equal length by location, across clocks. The
# clock with the most registers is cut into bands of equal flop counts from
# south to north, one a chain; each other clock's registers stay together
# at the tail of the chain that hosts lists for it (a dict of clock and
# chain index), behind a lockup latch, and that chain takes as many fewer
# registers of the main clock. Chain lengths are printed and must lie
# within max_spread (a share) of the mean.
proc flow_scan_stitch {count hosts {max_spread 0.02}} {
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
    set flops_of {}
    dict for {inst root} $domain_of {
        dict incr flops_of $root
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

    # the main clock and the hosted ones
    set main ""
    dict for {clock flops} $flops_of {
        if {$main eq "" || $flops > [dict get $flops_of $main]} {
            set main $clock
        }
    }
    set total [tcl::mathop::+ {*}[dict values $flops_of]]
    dict for {clock flops} $flops_of {
        if {$clock ne $main && ![dict exists $hosts $clock]} {
            error "scan: registers of $clock ($flops) have no host chain"
        }
    }
    set targets {}
    for {set index 0} {$index < $count} {incr index} {
        lappend targets [expr {($index + 1) * $total / $count - $index * $total / $count}]
    }
    dict for {clock index} $hosts {
        if {$clock eq $main || ![dict exists $flops_of $clock]} {
            error "scan: $clock is the main clock or has no registers"
        }
        if {$index < 0 || $index >= $count} {
            error "scan: no chain $index for $clock"
        }
        foreach unit [dict get $units $clock] {
            if {[lindex $unit 3]} {
                error "scan: [[lindex $unit 0 0] getName] on $clock is a falling-edge register, which the lockup latch does not serve"
            }
        }
        lset targets $index [expr {[lindex $targets $index] - [dict get $flops_of $clock]}]
    }

    # bands of the main clock's registers, from south to north
    set bands [lrepeat $count {}]
    set band 0
    set filled 0
    # A unit goes to the next band once it would overrun this one's target
    # by more than half its length, so that long units don't pile up.
    foreach unit [lsort -integer -index 2 [dict get $units $main]] {
        while {$band < $count - 1 && $filled + [llength [lindex $unit 0]] / 2.0 > [lindex $targets $band]} {
            incr band
            set filled 0
        }
        lset bands $band [concat [lindex $bands $band] [list $unit]]
        incr filled [llength [lindex $unit 0]]
    }

    set lengths {}
    for {set index 0} {$index < $count} {incr index} {
        set ordered [scan_loop [lindex $bands $index]]
        # falling-edge registers shift first, so no lockup latch is needed
        set falling [lsearch -all -inline -index 3 $ordered 1]
        set rising [lsearch -all -inline -index 3 $ordered 0]
        set flops {}
        foreach unit [concat $falling $rising] {
            lappend flops {*}[lindex $unit 0]
        }
        dict for {clock host} $hosts {
            if {$host != $index} continue
            lappend flops [scan_lockup_latch $index [lindex $flops end]]
            foreach unit [scan_loop [dict get $units $clock]] {
                lappend flops {*}[lindex $unit 0]
            }
        }
        lappend lengths [scan_connect_chain $index $flops]
    }
    set mean [expr {double($total) / $count}]
    set longest [tcl::mathfunc::max {*}$lengths]
    puts [format "scan: chain lengths %s, mean %.1f, longest %.2f%% above it" $lengths $mean \
        [expr {100.0 * ($longest - $mean) / $mean}]]
    if {$longest > $mean * (1.0 + $max_spread)} {
        error "scan: the longest chain ($longest flops) is more than [expr {100.0 * $max_spread}]% above the mean"
    }
}

# A lockup latch after a register: open while that register's clock is low,
# so the next register, on another clock, takes the value half a period
# after the launching edge. It stands at the register it follows.
proc scan_lockup_latch {index flop} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__dlxtn_1]
    if {$master eq "NULL"} {
        error "scan: no lockup latch cell"
    }
    set latch [odb::dbInst_create $block $master scan_lockup_$index]
    [$latch findITerm D] connect [scan_q_net $flop]
    [$latch findITerm GATE_N] connect [[$flop findITerm CLK] getNet]
    lassign [scan_location $flop] x y
    $latch setLocation $x $y
    $latch setPlacementStatus PLACED
    puts "scan: lockup latch [$latch getName] after [$flop getName], clocked by its register's clock"
    return $latch
}

proc scan_connect_chain {index flops} {
    set block [ord::get_db_block]
    set previous [scan_port_net scan_in\[$index\]]
    foreach inst $flops {
        set scd [$inst findITerm SCD]
        if {$scd eq "NULL"} {
            # a lockup latch, already joined to the register before it
            set previous [scan_q_net $inst]
            continue
        }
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
    set registers [lsearch -all -inline -not -glob [lmap inst $flops {$inst getName}] scan_lockup_*]
    puts "scan: chain $index has [llength $registers] flops, from [lindex $registers 0] to [lindex $registers end]"
    return [llength $registers]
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
