# compact derivative: settings and procedures of its own, read after the
# shared setup

# Delay cells at the roots of the trunk's branches, smallest first, as the
# ECO sizes them down once the branches are balanced.
set clock_power_cells [lsort -command {apply {{a b} {
    expr {[[[ord::get_db] findMaster $a] getWidth] - [[[ord::get_db] findMaster $b] getWidth]}
}}} $clock_delay_cells]

# Each delay cell at a branch root takes the smallest size that keeps its
# branch's mean arrival within the tolerance and its edges within the slew
# bound, as the balance measures them. Only cells named in kept are sized:
# a cell that the ECO added has no extraction of its wires, and one made
# smaller on that came out 0.46 ns late. Returns the number of cells
# resized.
proc compact_clock_power {nets clock corner cells max_slew tolerance kept_cells} {
    set resized 0
    foreach net $nets {
        set sinks [lmap iterm [flow_clock_sinks $net] { expr {[[[$iterm getInst] getMaster] isBlock] ? [continue] : $iterm} }]
        if {![llength $sinks]} continue
        set step [expr {max(1, [llength $sinks] / 80)}]
        set sample [lmap index [lsearch -all $sinks *] { expr {$index % $step ? [continue] : [lindex $sinks $index]} }]
        set prefix [string map {/ _ \\ _ [ _ ] _} [$net getName]]_delay
        foreach inst [[ord::get_db_block] getInsts] {
            if {![string match $prefix* [$inst getName]] || ![dict exists $kept_cells [$inst getName]]} continue
            set own [$inst getMaster]
            set goal [flow_mean_arrival $sample $clock $corner]
            set untouchable [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            set best $own
            foreach cell $cells {
                set master [[ord::get_db] findMaster $cell]
                if {[$master getWidth] >= [$own getWidth]} break
                $inst swapMaster $master
                set loads [lmap load [flow_net_loads [flow_output_net $inst]] { lindex $load 0 }]
                if {abs([flow_mean_arrival $sample $clock $corner] - $goal) <= $tolerance
                    && [flow_max_slew $sample] <= $max_slew && [flow_max_slew $loads] <= 2 * $max_slew} {
                    set best $master
                    break
                }
            }
            $inst swapMaster $best
            $inst setDoNotTouch $untouchable
            if {$best ne $own} {
                puts "clock power: [$inst getName] [$own getName] to [$best getName]"
                incr resized
            }
        }
    }
    return $resized
}

# A macro gate whose clock pin still comes more than the tolerance before
# the registers of its own wrapper moves onto the input of the leaf buffer
# that clocks most of those registers, where the gate's own delay about
# matches the leaf's. Returns the names of the nets that it left and joined.
proc compact_rehook_early_gates {gates clock corner tolerance} {
    set changed {}
    set registers [lmap inst [[ord::get_db_block] getInsts] { expr {[flow_is_register $inst] ? $inst : [continue]} }]
    foreach gate $gates {
        set prefix [string range [$gate getName] 0 [string last /u_cg_ [$gate getName]]]
        set length [string length $prefix]
        set sinks [lmap inst $registers {
            expr {[string equal -length $length $prefix [$inst getName]] ? [$inst findITerm CLK] : [continue]}
        }]
        set pin [lindex [flow_net_loads [[$gate findITerm GCLK] getNet]] 0 0]
        set error [expr {[flow_pin_arrival $pin $clock $corner] - [flow_mean_arrival $sinks $clock $corner]}]
        if {$error >= -$tolerance} continue
        set leaves {}
        foreach sink $sinks {
            foreach iterm [[$sink getNet] getITerms] {
                if {[$iterm isOutputSignal]} {
                    dict incr leaves [[$iterm getInst] getName]
                }
            }
        }
        set leaf [flow_find_inst [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaves] 0]]
        if {![string match sky130_fd_sc_hd__clkbuf_* [[$leaf getMaster] getName]]} {
            puts [format "rehook: %s stays, %+.3f ns from its registers, behind no leaf buffer" [$gate getName] $error]
            continue
        }
        set input [$gate findITerm CLK]
        set old [$input getNet]
        set new [[$leaf findITerm A] getNet]
        $input disconnect
        $input connect $new
        lappend changed [$old getName] [$new getName]
        puts [format "rehook: %s from %s to %s, %+.3f ns from its registers before, %+.3f after" [$gate getName] \
            [$old getName] [$new getName] $error [expr {[flow_pin_arrival $pin $clock $corner] - [flow_mean_arrival $sinks $clock $corner]}]]
    }
    return $changed
}

# The routing stage's antenna repair puts diodes alone, some of them on
# clock nets, so a sink of a clock net is a register, a macro pin or a
# tree cell's input, never a diode.
proc flow_clock_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} continue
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
