# Trunks of clock and reset buffers along the centre channel, clock gates
# at their registers, and small buffer trees by location

# Middle of the channel between the north and south macro rows, in microns.
proc flow_channel_y {} {
    set core [[ord::get_db_block] getCoreArea]
    set middle [expr {([$core yMin] + [$core yMax]) / 2}]
    set south_top [$core yMin]
    set north_bottom [$core yMax]
    foreach inst [flow_macros] {
        set box [$inst getBBox]
        if {[$box yMax] < $middle} {
            set south_top [expr {max($south_top, [$box yMax])}]
        } elseif {[$box yMin] > $middle} {
            set north_bottom [expr {min($north_bottom, [$box yMin])}]
        }
    }
    return [flow_microns [expr {($south_top + $north_bottom) / 2}]]
}

# Loads of a net, each with its location in microns.
proc flow_net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [list $iterm {*}[flow_pin_center $iterm]]
        }
    }
    return $loads
}

proc flow_output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc flow_output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "flow: [$inst getName] has no output"
}

proc flow_sta_pins {loads} {
    return [lmap load $loads { sta::db_to_sta_pin [lindex $load 0] }]
}

proc flow_centroid {loads} {
    set x 0.0
    set y 0.0
    foreach load $loads {
        set x [expr {$x + [lindex $load 1]}]
        set y [expr {$y + [lindex $load 2]}]
    }
    return [list [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]]
}

# Each clock gate moves to the centre of the registers that it drives, and
# a macro's gate to just outside the macro's clock pin.
proc flow_place_clock_gates {pattern gap} {
    set moved 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match $pattern [[$inst getMaster] getName]]} continue
        set loads [flow_net_loads [[$inst findITerm GCLK] getNet]]
        if {![llength $loads]} continue
        if {[flow_is_macro_gate $inst]} {
            set location [flow_outside_pin [lindex $loads 0 0] $gap]
            flow_move_cell $inst {*}$location

            # A tie cell that holds one of the gate's inputs goes with it.
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
                foreach other [[$iterm getNet] getITerms] {
                    if {[$other isOutputSignal] && [string match *conb_1 [[[$other getInst] getMaster] getName]]} {
                        flow_move_cell [$other getInst] {*}$location
                    }
                }
            }
        } else {
            flow_move_cell $inst {*}[flow_centroid $loads]
        }
        incr moved
    }
    return $moved
}

# A clock gate that drives macro clock pins alone.
proc flow_is_macro_gate {inst} {
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    set loads [flow_net_loads $net]
    foreach load $loads {
        if {![[[[lindex $load 0] getInst] getMaster] isBlock]} {
            return 0
        }
    }
    return [expr {[llength $loads] > 0}]
}

proc flow_macro_gates {} {
    set gates {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst findITerm GCLK] ne "NULL" && [flow_is_macro_gate $inst]} {
            lappend gates $inst
        }
    }
    return $gates
}

# Rising arrival of a clock at one pin, the mean of early and late.
proc flow_pin_arrival {iterm clock corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 4 [sta::db_to_sta_pin $iterm]]
    if {![regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
        error "flow: no rising arrival of $clock at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return [expr {($early + $late) / 2}]
}

# Nets of a clock branch below its root through buffers and inverters, each
# with the count of inversions from the root, as pairs.
proc flow_branch_nets {net {parity 0}} {
    set nets [list [list $net $parity]]
    foreach load [flow_net_loads $net] {
        set inst [[lindex $load 0] getInst]
        set kind [flow_cell_kind [[$inst getMaster] getName]]
        if {$kind ni {buffer inverter}} continue
        set out [flow_output_net $inst]
        if {$out ne "NULL"} {
            lappend nets {*}[flow_branch_nets $out [expr {($parity + ($kind eq "inverter")) % 2}]]
        }
    }
    return $nets
}

# The tap above a clock net through buffers and inverters, with the count
# of inversions between them, or "" where none is found.
proc flow_tap_above {net tap_names} {
    set parity 0
    while {[lsearch -exact $tap_names [$net getName]] < 0} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set kind [flow_cell_kind [[$driver getMaster] getName]]
        if {$kind ni {buffer inverter}} {
            return ""
        }
        set parity [expr {($parity + ($kind eq "inverter")) % 2}]
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
    return [list $net $parity]
}

# Each macro gate is a leaf of the tree at its macro. Its clock input may
# move to another net of the same tap's tree whose driver stands within
# reach (microns), whichever brings the macro's clock pin nearest the mean
# arrival of the wrapper's registers: the gate's own delay would otherwise
# land on the macro's read path and on hold at its inputs. Each round moves
# every gate to its next nearest net of the same polarity and reads the
# arrivals once. The first choice after the gate's own net is the tap itself
# through a buffer of its own (feed_cell, none where it is empty). A gate
# still more than tolerance early gets a delay cell. Buffers left with no
# load are removed. The nets that lose or gain a gate's input are named in
# ::flow_hooked_nets.
proc flow_hook_macro_gates {gates taps clock corner reach rounds tolerance feed_cell delay_cells estimate} {
    set block [ord::get_db_block]
    set ::flow_hooked_nets {}
    set tap_names [lmap net $taps { $net getName }]
    set registers [lmap inst [$block getInsts] { expr {[flow_is_register $inst] ? $inst : [continue]} }]
    set plans {}
    foreach gate $gates {
        set input [$gate findITerm CLK]
        set own [$input getNet]
        lassign [flow_pin_center $input] x y
        set choices [list $own]
        lassign [flow_tap_above $own $tap_names] tap parity
        if {$tap eq ""} {
            puts "hook: [$gate getName] on [$own getName] stays, no tap above it"
        } else {
            set near {}
            foreach pair [flow_branch_nets $tap] {
                lassign $pair net net_parity
                if {$net_parity != $parity || $net eq $own || $net eq $tap || [string match *_feed_out [$net getName]]} continue
                lassign [flow_driver_location $net] driver_x driver_y
                set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
                if {$distance <= $reach} {
                    lappend near [list $net $distance]
                }
            }
            set near [lmap item [lsort -real -index 1 $near] { lindex $item 0 }]

            # The tap itself, through a buffer of its own beside the tap's
            # driver, is one stage earlier than any net of the tree below.
            set feed_name [string map {/ _ \\ _ [ _ ] _} [$gate getName]]_feed
            if {$feed_cell ne "" && $parity == 0 && ![string match *_feed_out [$own getName]]} {
                set feed [odb::dbInst_create $block [[ord::get_db] findMaster $feed_cell] $feed_name]
                set feed_net [odb::dbNet_create $block ${feed_name}_out]
                $feed_net setSigType CLOCK
                [$feed findITerm A] connect $tap
                [$feed findITerm X] connect $feed_net
                flow_move_cell $feed {*}[flow_driver_location $tap]
                set near [linsert $near 0 $feed_net]
            }
            # The tap net itself is the branch's root, where the balance puts
            # its delay cells, so a gate leaves it wherever it can.
            if {$own eq $tap && [llength $near]} {
                set choices [lrange $near 0 $rounds-1]
            } else {
                lappend choices {*}[lrange $near 0 $rounds-2]
            }
        }
        set prefix [string range [$gate getName] 0 [string last /u_cg_ [$gate getName]]]
        set length [string length $prefix]
        set sinks [lmap inst $registers {
            expr {[string equal -length $length $prefix [$inst getName]] ? [$inst findITerm CLK] : [continue]}
        }]
        if {![llength $sinks]} {
            error "flow: no registers beside the macro gate [$gate getName]"
        }
        set pin [lindex [flow_net_loads [[$gate findITerm GCLK] getNet]] 0 0]
        lappend plans [list $gate $input $choices [flow_mean_arrival $sinks $clock $corner] $pin]
    }

    set best {}
    for {set round 0} {$round < $rounds} {incr round} {
        foreach plan $plans {
            lassign $plan gate input choices
            $input disconnect
            $input connect [lindex $choices [expr {min($round, [llength $choices] - 1)}]]
        }
        {*}$estimate
        foreach plan $plans {
            lassign $plan gate input choices target pin
            if {$round >= [llength $choices]} continue
            set error [expr {[flow_pin_arrival $pin $clock $corner] - $target}]
            set name [$gate getName]
            puts [format "hook: round %d, %s on %s, %+.3f ns" $round $name \
                [[lindex $choices [expr {min($round, [llength $choices] - 1)}]] getName] $error]
            if {![dict exists $best $name] || abs($error) < abs([lindex [dict get $best $name] 1])} {
                dict set best $name [list $round $error]
            }
        }
    }

    set early {}
    foreach plan $plans {
        lassign $plan gate input choices target pin
        lassign [dict get $best [$gate getName]] round error
        $input disconnect
        $input connect [lindex $choices $round]
        if {$round} {
            lappend ::flow_hooked_nets [[lindex $choices 0] getName] [[lindex $choices $round] getName]
        }
        puts [format "hook: %s on %s (choice %d of %d), %+.3f ns from its registers" [$gate getName] \
            [[lindex $choices $round] getName] $round [llength $choices] $error]
        if {$error < -$tolerance} {
            lappend early [list $gate $target $pin $error]
        }
    }
    {*}$estimate

    # A gate whose pin still comes early gets a delay cell in front of it,
    # of the size that brings the pin nearest its registers.
    set cells {}
    foreach item $early {
        lassign $item gate target pin error
        set name [string map {/ _ \\ _ [ _ ] _} [$gate getName]]_delay
        set cell [insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins [sta::db_to_sta_pin [$gate findITerm CLK]] \
            -location [flow_pin_center [$gate findITerm CLK]] -buffer_name $name -net_name ${name}_out]
        lappend cells [list [sta::sta_to_db_inst $cell] {*}$item ""]
    }
    if {[llength $cells]} {
        foreach size $delay_cells {
            foreach item $cells {
                [lindex $item 0] swapMaster [[ord::get_db] findMaster $size]
            }
            {*}$estimate
            set index 0
            foreach item $cells {
                lassign $item cell gate target pin error
                set trial [expr {[flow_pin_arrival $pin $clock $corner] - $target}]
                if {abs($trial) < abs($error)} {
                    lset cells $index [list $cell $gate $target $pin $trial $size]
                }
                incr index
            }
        }
        foreach item $cells {
            lassign $item cell gate target pin error size
            if {$size eq ""} {
                puts [format "hook: %s gets no delay cell, none brings it nearer than %+.3f ns" [$gate getName] $error]
                remove_buffers [list [$cell getName]]
                continue
            }
            $cell swapMaster [[ord::get_db] findMaster $size]
            lappend ::flow_hooked_nets [[[$gate findITerm CLK] getNet] getName]
            puts [format "hook: %s behind %s, %+.3f ns from its registers" [$gate getName] $size $error]
        }
    }

    set removed 0
    set owners [lsort -unique [lmap plan $plans { [lindex $plan 2 0] getName }]]
    foreach plan $plans {
        foreach net [lrange [lindex $plan 2] 1 end] {
            if {[string match *_feed_out [$net getName]] && ![llength [flow_net_loads $net]]} {
                foreach iterm [$net getITerms] {
                    odb::dbInst_destroy [$iterm getInst]
                }
                odb::dbNet_destroy $net
            }
        }
    }
    foreach name $owners {
        set net [$block findNet $name]
        while {$net ne "NULL" && ![$net isDoNotTouch] && ![llength [flow_net_loads $net]]} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal] && [flow_cell_kind [[[$iterm getInst] getMaster] getName]] in {buffer inverter}} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq ""} break
            set upper [[lindex [lmap iterm [$driver getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0] getNet]
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $net
            incr removed
            set net $upper
        }
    }
    {*}$estimate
    return $removed
}

# A new cell at a location, driving the given loads, which it takes off
# their net; its input joins that net.
proc flow_insert_cell {master_name name loads location} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set inst [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType [[[lindex $loads 0 0] getNet] getSigType]
    set source [[lindex $loads 0 0] getNet]
    foreach load $loads {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $net
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm connect $source
        } elseif {[$iterm isOutputSignal]} {
            $iterm connect $net
        }
    }
    flow_move_cell $inst {*}$location
    return $inst
}

proc flow_is_clock_gate {iterm} {
    return [expr {[string match *clkp* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"}]
}

# A clock gate over registers, which gets a trunk branch of its own.
proc flow_is_unit_gate {iterm} {
    return [expr {[flow_is_clock_gate $iterm] && ![flow_is_macro_gate [$iterm getInst]]}]
}

# A balanced trunk on the channel from a net's driver: a chain of inverters
# to the middle of the taps, then at each branch point one inverter for
# each half of the taps below it, down to the tap points. Every tap is the
# same number of stages and the same length of wire from the driver, and
# each other load goes to the tap nearest it along the channel. The gates
# over registers come off the chain, each by a buffer of its own, since a
# gate and its tree take about as long as the trunk levels below the middle.
# A macro's gate is a load like a register. Returns the trunk's cells, its
# nets, the tap nets and the nets into the gates over registers.
proc flow_build_trunk {net tap_count spacing inverter buffer prefix {midway 0}} {
    set ::flow_trunk_midway $midway
    set y [flow_channel_y]
    set loads [flow_net_loads $net]
    set xs [lsort -real [lmap load $loads { lindex $load 1 }]]
    set x0 [lindex $xs 0]
    set pitch [expr {([lindex $xs end] - $x0) / $tap_count}]
    set taps {}
    for {set tap 0} {$tap < $tap_count} {incr tap} {
        lappend taps [expr {$x0 + ($tap + 0.5) * $pitch}]
    }
    set gates {}
    foreach load $loads {
        if {[flow_is_unit_gate [lindex $load 0]]} {
            lappend gates $load
            continue
        }
        set tap [expr {min($tap_count - 1, max(0, int(([lindex $load 1] - $x0) / $pitch)))}]
        dict lappend members $tap $load
    }

    # The chain to the middle has enough stages to keep the count of
    # inversions to every tap even.
    set ::flow_trunk_cells {}
    set ::flow_trunk_nets {}
    set ::flow_trunk_taps {}
    lassign [flow_driver_location $net] driver_x driver_y
    set middle [expr {([lindex $taps 0] + [lindex $taps end]) / 2}]
    set length [expr {abs($middle - $driver_x) + abs($y - $driver_y)}]
    set stages [expr {max(1, int(ceil($length / $spacing)))}]
    set levels [expr {int(round(log($tap_count) / log(2)))}]
    if {($stages + $levels) % 2} {
        incr stages
    }
    # The gates come off the last upright net of the chain, where it ends,
    # each by a buffer of its own.
    set gate_stage [expr {$stages % 2 ? $stages - 2 : $stages - 1}]
    set gate_nets {}
    for {set stage 0} {$stage <= $stages} {incr stage} {
        set share [expr {double($stage) / $stages}]
        set location [list [expr {$driver_x + $share * ($middle - $driver_x)}] [expr {$driver_y + $share * ($y - $driver_y)}]]
        if {$stage == $gate_stage + 1} {
            set index 0
            foreach gate $gates {
                set cell [flow_insert_cell $buffer ${prefix}_gate_$index [list $gate] $location]
                lappend ::flow_trunk_cells $cell
                lappend gate_nets [flow_output_net $cell]
                incr index
            }
        }
        if {$stage == $stages} break
        set loads [lmap load [flow_net_loads $net] {
            expr {[string match ${prefix}_gate_* [[[lindex $load 0] getInst] getName]] ? [continue] : $load}
        }]
        set cell [flow_insert_cell $inverter ${prefix}_root_$stage $loads $location]
        set net [flow_output_net $cell]
        lappend ::flow_trunk_cells $cell
        lappend ::flow_trunk_nets $net
    }
    # Every tap index stays in the tree, with or without loads, so that every
    # tap is the same number of inversions from the driver.
    set indices {}
    for {set tap 0} {$tap < $tap_count} {incr tap} {
        lappend indices $tap
    }
    flow_trunk_node $net $members $indices $taps $y $inverter $prefix
    return [list $::flow_trunk_cells $::flow_trunk_nets $::flow_trunk_taps $gate_nets]
}

proc flow_trunk_node {net members indices taps y inverter name} {
    lappend ::flow_trunk_nets $net
    set here [expr {([lindex $taps [lindex $indices 0]] + [lindex $taps [lindex $indices end]]) / 2}]
    set half [expr {[llength $indices] / 2}]
    foreach side {0 1} part [list [lrange $indices 0 $half-1] [lrange $indices $half end]] {
        set loads [concat {*}[lmap index $part { expr {[dict exists $members $index] ? [dict get $members $index] : [continue]} }]]
        if {![llength $loads]} continue
        if {[llength $part] > 1} {
            # With midway set, a node's cell stands halfway to the centre of
            # the taps it serves, so that no net of the trunk spans the whole
            # way from a node to its taps' drivers.
            set at $here
            if {$::flow_trunk_midway} {
                set there [expr {([lindex $taps [lindex $part 0]] + [lindex $taps [lindex $part end]]) / 2}]
                set at [expr {($here + $there) / 2}]
            }
            set cell [flow_insert_cell $inverter ${name}_$side $loads [list $at $y]]
            lappend ::flow_trunk_cells $cell
            flow_trunk_node [flow_output_net $cell] $members $part $taps $y $inverter ${name}_$side
            continue
        }

        # A tap's loads north and south of the channel get a driver each.
        foreach half {south north} {
            set group [lmap load $loads {
                expr {([lindex $load 2] > $y) == ($half eq "north") ? $load : [continue]}
            }]
            if {![llength $group]} continue
            set cell [flow_insert_cell $inverter ${name}_${side}_$half $group [list $here $y]]
            lappend ::flow_trunk_cells $cell
            lappend ::flow_trunk_taps [flow_output_net $cell]
        }
    }
}

# A cell's kind by its Liberty: buffer, inverter or other.
proc flow_cell_kind {master} {
    set cell [lindex [get_lib_cells -quiet */$master] 0]
    if {$cell ne "" && [get_property $cell is_buffer]} {
        return buffer
    }
    if {$cell ne "" && [get_property $cell is_inverter]} {
        return inverter
    }
    return other
}

# Whether a cell is a buffer or an inverter, by its Liberty.
proc flow_is_repeater {master} {
    set cell [lindex [get_lib_cells -quiet */$master] 0]
    return [expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
}

# Sinks below a clock net, through buffers, inverters and clock gates.
proc flow_clock_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[flow_is_repeater $master] || [flow_is_clock_gate $iterm]} {
            set out [flow_output_net $inst]
            if {$out ne "NULL"} {
                lappend sinks {*}[flow_clock_sinks $out]
            }
        } else {
            lappend sinks $iterm
        }
    }
    return $sinks
}

proc flow_mean_arrival {sinks clock corner} {
    set total 0.0
    set count 0
    foreach iterm $sinks {
        if {[[[$iterm getInst] getMaster] isBlock]} continue
        with_output_to_variable text [list report_arrival -scene $corner -digits 4 [sta::db_to_sta_pin $iterm]]
        if {![regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
            error "flow: no rising arrival of $clock at [[$iterm getInst] getName] ([[[$iterm getInst] getMaster] getName])"
        }
        set total [expr {$total + ($early + $late) / 2}]
        incr count
    }
    return [expr {$count ? $total / $count : 0.0}]
}

proc flow_max_slew {sinks} {
    return [tcl::mathfunc::max 0.0 {*}[lmap iterm $sinks { get_property [sta::db_to_sta_pin $iterm] slew_max }]]
}

# Branches of a tree get delay cells at their roots that bring them to the
# latest branch's mean arrival plus headroom, each the slowest that does not
# pass it, so that each branch has a cell that a later pass can size either
# way. With no headroom no cell is added. Then each branch's delay cells
# and the cell that drives it (sizes gives the choices for inverter and
# buffer) take, one by one, the size that brings the branch's mean arrival nearest
# that goal without passing it by more than the tolerance, and without an
# edge slower than max_slew at a register. A sample of each branch's sinks stands in for the
# branch while sizes are tried.
proc flow_balance_branches {nets clock corner tolerance max_slew headroom delay_cells sizes estimate {aim latest}} {
    set branches {}
    foreach net $nets {
        set sinks [lmap iterm [flow_clock_sinks $net] { expr {[[[$iterm getInst] getMaster] isBlock] ? [continue] : $iterm} }]
        if {![llength $sinks]} continue
        set step [expr {max(1, [llength $sinks] / 80)}]
        set sample [lmap index [lsearch -all $sinks *] { expr {$index % $step ? [continue] : [lindex $sinks $index]} }]
        lappend branches [list $net $sinks $sample]
    }
    set means [lmap branch $branches { flow_mean_arrival [lindex $branch 1] $clock $corner }]
    set latest [expr {[tcl::mathfunc::max {*}$means] + $headroom}]
    # With the aim "mean", the branches meet at the mean arrival over all
    # their registers instead, so late branches are made faster as well.
    if {$aim eq "mean"} {
        set weighted 0.0
        set count 0
        foreach branch $branches mean $means {
            set weighted [expr {$weighted + $mean * [llength [lindex $branch 1]]}]
            incr count [llength [lindex $branch 1]]
        }
        set latest [expr {$weighted / $count + $headroom}]
    }
    set added 0
    foreach branch $branches mean $means {
        lassign $branch net sinks sample
        puts [format "balance: branch %s, %d sinks, %.3f ns" [$net getName] [llength $sinks] $mean]
        if {$headroom <= 0} continue
        set offset [expr {$mean - [flow_mean_arrival $sample $clock $corner]}]
        for {set stage 0} {$stage < 3 && $latest - $mean > $tolerance} {incr stage} {
            set name [string map {/ _ \\ _ [ _ ] _} [$net getName]]_delay$stage
            set loads [flow_net_loads $net]
            set inst [sta::sta_to_db_inst [insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins [flow_sta_pins $loads] \
                -buffer_name $name -net_name $name -location [flow_centroid $loads]]]
            lassign [flow_best_size $inst $delay_cells $sample $clock $corner [expr {$latest - $offset}] $max_slew $estimate \
                [expr {$latest - $offset + $tolerance}]] best trial
            if {$best eq "" || abs($latest - $offset - $trial) >= abs($latest - $mean)} {
                remove_buffers [list [$inst getName]]
                {*}$estimate
                break
            }
            set mean [expr {$trial + $offset}]
            incr added
        }
    }

    # Passes until every branch is within tolerance, since a cell's new size
    # moves the other branches on the same trunk net a little.
    for {set pass 0} {$pass < 4} {incr pass} {
        set means [lmap branch $branches { flow_mean_arrival [lindex $branch 1] $clock $corner }]
        puts [format "balance: pass %d, branches from %.3f to %.3f ns" $pass [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means]]
        if {[tcl::mathfunc::max {*}[lmap mean $means { expr {abs($latest - $mean)} }]] <= $tolerance} break
        foreach branch $branches mean $means {
            if {abs($latest - $mean) <= $tolerance} continue
            lassign $branch net sinks sample
            set prefix [string map {/ _ \\ _ [ _ ] _} [$net getName]]_delay
            set tunable [lsort -decreasing [lmap inst [[ord::get_db_block] getInsts] {
                expr {[string match $prefix* [$inst getName]] ? $inst : [continue]}
            }]]
            lappend tunable [lindex [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]} }] 0]
            foreach inst $tunable {
                set offset [expr {[flow_mean_arrival $sinks $clock $corner] - [flow_mean_arrival $sample $clock $corner]}]
                set master [[$inst getMaster] getName]
                set choices [expr {[string match *_delay* [$inst getName]] ? $delay_cells : [dict get $sizes [flow_cell_kind $master]]}]
                flow_best_size $inst [concat [list $master] $choices] $sample $clock $corner [expr {$latest - $offset}] \
                    $max_slew $estimate [expr {$latest - $offset + $tolerance}]
            }
        }
    }

    set means [lmap branch $branches { flow_mean_arrival [lindex $branch 1] $clock $corner }]
    foreach branch $branches mean $means {
        puts [format "balance: branch %s now %.3f ns" [[lindex $branch 0] getName] $mean]
    }
    puts [format "balance: %d branches of %s from %.3f to %.3f ns at %s, %d delay cells added" [llength $branches] $clock \
        [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] $corner $added]
}

# The size among cells that brings the sample's mean arrival nearest the
# goal with no edge over max_slew at the sample, nor over twice that at the
# cell's own loads, nor a mean over the ceiling where one is given. A new
# size keeps the wires' estimates, which move too little to count. The
# instance is left in that size, or in its own where none passes. Returns
# the size and the sample's mean.
proc flow_best_size {inst cells sample clock corner goal max_slew estimate {ceiling ""}} {
    set own [[$inst getMaster] getName]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set best ""
    set best_mean 0.0
    foreach cell $cells {
        $inst swapMaster [[ord::get_db] findMaster $cell]
        set trial [flow_mean_arrival $sample $clock $corner]
        set loads [lmap load [flow_net_loads [flow_output_net $inst]] { lindex $load 0 }]
        if {[flow_max_slew $sample] > $max_slew || [flow_max_slew $loads] > 2 * $max_slew} continue
        if {$ceiling ne "" && $trial > $ceiling} continue
        if {$best eq "" || abs($goal - $trial) < abs($goal - $best_mean)} {
            set best $cell
            set best_mean $trial
        }
    }
    $inst swapMaster [[ord::get_db] findMaster [expr {$best eq "" ? $own : $best}]]
    $inst setDoNotTouch $kept
    {*}$estimate
    return [list $best $best_mean]
}

# A buffer tree by location below a net: loads are halved across their
# longer side until a group has at most fanout loads within 300 um, each
# group gets a buffer at its centre (the first of cells, the next ones on
# the levels above), and the buffers are grouped the same way, level by
# level, until the driver has at most fanout loads within reach microns.
# A root buffer at the driver takes those when one is named. Returns the
# buffers.
proc flow_build_buffer_tree {net fanout cells prefix {root ""} {reach 600}} {
    set made {}
    set level 0
    while {1} {
        set loads [flow_net_loads $net]
        if {[llength $loads] <= $fanout && ($level == 0 || [flow_load_span $loads] <= $reach)} break
        set groups [flow_split_loads $loads $fanout [expr {$level ? $reach : 300}]]
        if {$level && [llength $groups] >= [llength $loads]} break
        set cell [lindex $cells [expr {min($level, [llength $cells] - 1)}]]
        set index 0
        foreach group $groups {
            set buffer [insert_buffer -buffer_cell $cell -load_pins [flow_sta_pins $group] \
                -location [flow_centroid $group] -buffer_name ${prefix}_${level}_$index -net_name ${prefix}_${level}_${index}_out]
            lappend made [sta::sta_to_db_inst $buffer]
            incr index
        }
        incr level
    }
    if {$root ne ""} {
        set buffer [insert_buffer -buffer_cell $root -load_pins [flow_sta_pins [flow_net_loads $net]] \
            -location [flow_driver_location $net] -buffer_name ${prefix}_root -net_name ${prefix}_root_out]
        lappend made [sta::sta_to_db_inst $buffer]
    }
    return $made
}

# The larger side of the box around some loads, in microns.
proc flow_load_span {loads} {
    set xs [lmap load $loads { lindex $load 1 }]
    set ys [lmap load $loads { lindex $load 2 }]
    return [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
}

# Groups of at most fanout loads, none wider or higher than span microns.
proc flow_split_loads {loads fanout span} {
    set xs [lmap load $loads { lindex $load 1 }]
    set ys [lmap load $loads { lindex $load 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $loads] <= $fanout && max($width, $height) <= $span || [llength $loads] == 1} {
        return [list $loads]
    }
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -real -index $axis $loads]
    set half [expr {[llength $sorted] / 2}]
    return [concat [flow_split_loads [lrange $sorted 0 $half-1] $fanout $span] \
        [flow_split_loads [lrange $sorted $half end] $fanout $span]]
}

# Nets into asynchronous reset and set pins, the one with most loads first.
proc flow_reset_nets {} {
    set counts {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach pin {RESET_B SET_B} {
            set iterm [$inst findITerm $pin]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                dict incr counts [[$iterm getNet] getName]
            }
        }
    }
    set nets [lsort -stride 2 -index 1 -integer -decreasing $counts]
    return [lmap {name count} $nets { [ord::get_db_block] findNet $name }]
}

# Nets at the roots of a trunk's branches: those of its cells that drive no
# other cell of the trunk.
proc flow_trunk_branches {prefix} {
    set branches {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp "^${prefix}_(gate_\[0-9\]+|\[01\](_\[01\])*(_north|_south)?)\$" [$inst getName]]} continue
        set net [flow_output_net $inst]
        set inner 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [regexp "^${prefix}_(gate_\[0-9\]+|root_\[0-9\]+|\[01\](_\[01\])*(_north|_south)?)\$" [[$iterm getInst] getName]]} {
                set inner 1
            }
        }
        if {!$inner} {
            lappend branches $net
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $branches]
}

# Mean arrival of each branch's registers, for the log.
proc flow_report_branches {nets clock corner} {
    foreach net $nets {
        set sinks [lmap iterm [flow_clock_sinks $net] { expr {[[[$iterm getInst] getMaster] isBlock] ? [continue] : $iterm} }]
        puts [format "branch %s %d %.3f" [$net getName] [llength $sinks] [flow_mean_arrival $sinks $clock $corner]]
    }
}

# Moves the reset pins of some registers from a reset tree onto a branch of
# their own: a driver beside the tree's source and one level of buffers
# over groups of the loads. Buffers of the tree that are left with no load
# are removed. Returns the branch's cells and nets.
proc flow_reset_branch {source registers tree_nets driver cells prefix} {
    set block [ord::get_db_block]
    set tree [lmap net $tree_nets { $net getName }]
    set branch [odb::dbNet_create $block ${prefix}_out]
    $branch setSigType [$source getSigType]
    set moved 0
    foreach cell $registers {
        set inst [sta::sta_to_db_inst $cell]
        foreach pin {RESET_B SET_B} {
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [lsearch -exact $tree [[$iterm getNet] getName]] < 0} continue
            $iterm disconnect
            $iterm connect $branch
            incr moved
        }
    }
    if {!$moved} {
        error "flow: no register of the list is on the reset tree of [$source getName]"
    }

    # group buffers left without a load
    set removed 1
    while {$removed} {
        set removed 0
        foreach name $tree {
            set net [$block findNet $name]
            if {$net eq "NULL"} continue
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {![$iterm isInputSignal] || ![string match reset_group_* [$inst getName]]} continue
                set out [flow_output_net $inst]
                if {$out ne "NULL" && [llength [$out getITerms]] == 1} {
                    odb::dbInst_destroy $inst
                    odb::dbNet_destroy $out
                    set removed 1
                    break
                }
            }
        }
    }

    set feed [odb::dbInst_create $block [[ord::get_db] findMaster $driver] ${prefix}_feed]
    foreach iterm [$feed getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm connect $source
        } elseif {[$iterm isOutputSignal]} {
            set feed_net [odb::dbNet_create $block ${prefix}_feed_out]
            $feed_net setSigType [$source getSigType]
            $iterm connect $feed_net
        }
    }
    lassign [flow_driver_location $source] x y
    flow_move_cell $feed $x $y
    foreach iterm [$branch getITerms] {
        $iterm disconnect
        $iterm connect $feed_net
    }
    odb::dbNet_destroy $branch
    set made [list $feed]
    # One level of groups: with a repeater halfway and a second level the
    # branch took 1.6 ns from the reset's source to a register at 90 MHz.
    lappend made {*}[flow_build_buffer_tree $feed_net 16 $cells $prefix "" 10000]
    puts "reset branch: $moved reset pins on ${prefix}, [llength $made] cells"
    return [list $made [lsort -unique [lmap inst $made { flow_output_net $inst }]]]
}

# A repeater at the given point, in microns, that takes over the loads of a
# net but those of the kept cells. The net and its loads are dont_touch from
# placement, so they are released for the edit and held again after it.
proc flow_insert_repeater {net_name cell name x y {kept {}}} {
    set block [ord::get_db_block]
    set net [$block findNet $net_name]
    set loads [lmap load [flow_net_loads $net] {
        expr {[[[lindex $load 0] getInst] getName] in $kept ? [continue] : $load}
    }]
    set load_names [lsort -unique [lmap load $loads { [[lindex $load 0] getInst] getName }]]
    unset_dont_touch $load_names
    unset_dont_touch [list $net_name]

    set repeater [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    set out [odb::dbNet_create $block ${name}_out]
    $out setSigType [$net getSigType]
    foreach load $loads {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $out
    }
    foreach iterm [$repeater getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm connect $net
        } elseif {[$iterm isOutputSignal]} {
            $iterm connect $out
        }
    }
    flow_move_cell $repeater $x $y

    set_dont_touch [concat $load_names [list $name]]
    set_dont_touch [list $net_name ${name}_out]
    puts [format "repeater %s at %.0f %.0f um for %d loads of %s" $name $x $y [llength $loads] $net_name]
    return $out
}

# Where the load of a net nearest its driver stands, in microns, and its
# cell's name.
proc flow_nearest_load {net} {
    lassign [flow_driver_location $net] driver_x driver_y
    set best ""
    foreach load [flow_net_loads $net] {
        lassign $load iterm x y
        set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $x $y [[$iterm getInst] getName]]
        }
    }
    return [lrange $best 1 3]
}
