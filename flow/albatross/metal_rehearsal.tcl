# albatross metal-only rehearsal on the routed base: one spare flop joins a
# scan chain, one spare buffer takes over a load of a signal net and the
# revision byte goes up by one, with no cell added, removed or moved

set flow_corners {ss_100C_1v60 ff_n40C_1v95}
source flow/albatross/setup.tcl
flow_load final
set ::clock_tree_built 1
read_sdc [flow_env FLOW_SDC]
set_routing_layers -signal $signal_layers -clock $clock_layers

set out [flow_env METAL_OUT]
file mkdir $out/reports
set block [ord::get_db_block]

# The load of the spare buffer is picked by its slack on the base's wires.
flow_extract [flow_env RC_RULES] $out/base.spef $flow_corners

proc rehearsal_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "rehearsal: [$inst getName] has no pin $pin"
    }
    return [$iterm getNet]
}

proc rehearsal_distance {first second} {
    lassign $first x0 y0
    lassign $second x1 y1
    return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

proc rehearsal_input_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

# Puts pins of one cell on new nets, given as a dict of pin and net (NULL
# leaves the pin open). Pins of
# a dont_touch cell or net only move with the flag lifted, so it is lifted
# for the move and set again after it.
proc rehearsal_connect {inst pins} {
    set nets {}
    dict for {pin net} $pins {
        set old [rehearsal_net $inst $pin]
        foreach end [list $old $net] {
            if {$end ne "NULL"} {
                lappend nets $end
            }
        }
    }
    set nets [lsort -unique $nets]
    set kept [lmap net $nets { $net isDoNotTouch }]
    set inst_kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    foreach net $nets {
        $net setDoNotTouch 0
    }
    dict for {pin net} $pins {
        [$inst findITerm $pin] disconnect
    }
    dict for {pin net} $pins {
        if {$net ne "NULL"} {
            [$inst findITerm $pin] connect $net
        }
    }
    foreach net $nets flag $kept {
        $net setDoNotTouch $flag
    }
    $inst setDoNotTouch $inst_kept
    lappend ::touched {*}$nets
}

# cells as they stand, fill and taps included
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Unused spare flops, each with its group: D, SCD and SCE still on the
# group's LO tie, RESET_B on its HI tie and Q open.
set spare_flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__sdfrtp_2"
        || ![regexp "^(${spare_prefix}\\d+)_" [$inst getName] -> group]} {
        continue
    }
    set tie_lo [$block findNet ${group}_lo]
    set tie_hi [$block findNet ${group}_hi]
    set unused [expr {$tie_lo ne "NULL" && [rehearsal_net $inst RESET_B] eq $tie_hi
        && [rehearsal_net $inst Q] eq "NULL"}]
    foreach pin {D SCD SCE} {
        set unused [expr {$unused && [rehearsal_net $inst $pin] eq $tie_lo}]
    }
    if {$unused} {
        lappend spare_flops [list [$inst getName] $group $inst]
    }
}
set spare_flops [lsort -index 0 $spare_flops]

# Each place where a spare flop can join a chain: two consecutive scan flops
# A -> B on the spare's own clock net, B's SCD on A's Q, and B's scan_en net
# with room for one more load under the buffer tree check's 40. A pair whose
# Q to D link is functional too (a synchronizer's stages) is passed over.
# The places are ranked by the wire that the detour through the spare adds.
set scan_enable_loads 40
set joins {}
foreach spare $spare_flops {
    lassign $spare name group flop
    set clock [rehearsal_net $flop CLK]
    set site [lmap dbu [scan_location $flop] { flow_microns $dbu }]
    foreach clock_pin [$clock getITerms] {
        set to [$clock_pin getInst]
        if {$to eq $flop || [[$clock_pin getMTerm] getName] ne "CLK" || [$to findITerm SCD] eq "NULL"
            || [$to isDoNotTouch]} {
            continue
        }
        set link [rehearsal_net $to SCD]
        if {$link eq "NULL" || [$link isDoNotTouch] || [llength [$link getBTerms]]
            || [rehearsal_net $to D] eq $link} {
            continue
        }
        foreach driver [$link getITerms] {
            set from [$driver getInst]
            if {![$driver isOutputSignal] || [$from findITerm SCD] eq "NULL" || [$from findITerm CLK] eq "NULL"
                || [rehearsal_net $from CLK] ne $clock || [$from isDoNotTouch]} {
                continue
            }
            set scan_enable [rehearsal_net $to SCE]
            if {$scan_enable eq "NULL" || [rehearsal_input_count $scan_enable] >= $scan_enable_loads} {
                continue
            }
            set output [flow_pin_center $driver]
            set input [flow_pin_center [$to findITerm SCD]]
            set detour [expr {[rehearsal_distance $output $site] + [rehearsal_distance $site $input]
                - [rehearsal_distance $output $input]}]
            lappend joins [list $detour $name $group $flop $from $to]
        }
    }
}
set joins [lsort -real -index 0 [lsort -index 1 $joins]]
puts "rehearsal: [llength $spare_flops] unused spare flops, [llength $joins] places on a chain"

# Loads that a spare buffer may take over: inputs of logic gates, neither
# registers, clock gates, buffers nor ties, on nets that a cell drives.
set gate_loads {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [spare_is_physical $master] || [flow_is_register $inst]
        || [string match ${spare_prefix}* [$inst getName]] || [$inst isDoNotTouch]
        || [regexp {__(buf|inv|clkbuf|clkinv|clkdlybuf|s?e?df|s?dl|conb)} $master]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net isDoNotTouch] || [llength [$net getBTerms]]
            || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        lappend gate_loads [list $iterm {*}[flow_pin_center $iterm]]
    }
}

# The first place whose group's buffer is unused and has such a load within
# reach, with ample setup slack and some hold slack at every corner.
set load_reach 30.0
set load_setup_slack 2.0
set spare_flop ""
foreach join $joins {
    lassign $join detour name group flop from to
    set buffer [$block findInst ${group}_buf_4_0]
    if {$buffer eq "NULL" || [rehearsal_net $buffer X] ne "NULL"
        || [lsearch -exact [list [$block findNet ${group}_lo] [$block findNet ${group}_hi]] \
            [rehearsal_net $buffer A]] < 0} {
        continue
    }
    set site [flow_pin_center [$buffer findITerm X]]
    set near {}
    foreach entry $gate_loads {
        lassign $entry iterm load_x load_y
        set distance [rehearsal_distance $site [list $load_x $load_y]]
        if {$distance <= $load_reach} {
            lappend near [list $distance [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $iterm]
        }
    }
    foreach entry [lsort -real -index 0 [lsort -index 1 $near]] {
        lassign $entry distance pin_name iterm
        set pin [sta::db_to_sta_pin $iterm]
        set setup [get_property $pin slack_max]
        set hold [get_property $pin slack_min]
        if {[string is double -strict $setup] && [string is double -strict $hold] && $setup > $load_setup_slack
            && $hold > 0.0} {
            set spare_flop $flop
            set spare_buffer $buffer
            set chain_from $from
            set chain_to $to
            set load [$iterm getInst]
            set load_pin [[$iterm getMTerm] getName]
            set signal [$iterm getNet]
            break
        }
    }
    if {$spare_flop ne ""} {
        break
    }
}
if {$spare_flop eq ""} {
    error "rehearsal: no spare group has both a place on a chain and a load for its buffer"
}
puts [format "rehearsal: %s between %s and %s, %.1f um of detour" [$spare_flop getName] [$chain_from getName] \
    [$chain_to getName] $detour]
puts [format "rehearsal: %s into %s/%s on %s, %.1f um away, setup slack %.3f ns, hold slack %.3f ns" \
    [$spare_buffer getName] [$load getName] $load_pin [$signal getName] $distance $setup $hold]

# The revision ties as the base has them: each drives its bit of rev_id
# from exactly one output, HI for a 1.
set revision_bits 8
set base_revision 0
set revision_ties {}
for {set bit 0} {$bit < $revision_bits} {incr bit} {
    set tie [sta::sta_to_db_inst [get_cells u_regs/u_rev_$bit]]
    set rev_net [sta::sta_to_db_net [get_nets "u_regs/rev_id\\\[$bit\\\]"]]
    set on_hi [expr {[rehearsal_net $tie HI] eq $rev_net}]
    set on_lo [expr {[rehearsal_net $tie LO] eq $rev_net}]
    if {[[$tie getMaster] getName] ne "sky130_fd_sc_hd__conb_1" || $on_hi == $on_lo} {
        error "rehearsal: [$tie getName] does not drive [$rev_net getName] from one output"
    }
    incr base_revision [expr {$on_hi << $bit}]
    lappend revision_ties $tie
}
set revision [expr {$base_revision + 1}]
if {$revision >= 1 << $revision_bits} {
    error "rehearsal: the base's revision 0x[format %02x $base_revision] is the last"
}
puts [format "rehearsal: revision 0x%02x of the base becomes 0x%02x" $base_revision $revision]

set touched {}
global_route -start_incremental

# scan chain: A -> spare -> B, the spare's SCE on B's scan_en net, its D
# left on the tie
set link [rehearsal_net $chain_from Q]
set spare_q [odb::dbNet_create $block [$spare_flop getName]_q]
rehearsal_connect $spare_flop [dict create SCD $link Q $spare_q SCE [rehearsal_net $chain_to SCE]]
rehearsal_connect $chain_to [dict create SCD $spare_q]

# the spare buffer between the signal and its load
set buffered [odb::dbNet_create $block [$spare_buffer getName]_x]
rehearsal_connect $spare_buffer [dict create A $signal X $buffered]
rehearsal_connect $load [dict create $load_pin $buffered]

# A tie whose bit changes swaps its two nets, so that its rev_id net moves
# to the other output and the unused net with it.
for {set bit 0} {$bit < $revision_bits} {incr bit} {
    set tie [lindex $revision_ties $bit]
    if {(($base_revision ^ $revision) >> $bit) & 1} {
        rehearsal_connect $tie [dict create HI [rehearsal_net $tie LO] LO [rehearsal_net $tie HI]]
        puts "rehearsal: [$tie getName] drives rev_id\[$bit\] from [expr {($revision >> $bit) & 1 ? "HI" : "LO"}]"
    }
}

set names {}
foreach net [lsort -unique $touched] {
    lappend names [$net getName]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "rehearsal: [llength $names] nets routed again: [join [lsort $names] {, }]"
global_route -end_incremental
detailed_route -output_drc $out/reports/drc.rpt -verbose 1
check_antennas -report_file $out/reports/antenna.rpt
foreach report {drc antenna} {
    if {[file size $out/reports/$report.rpt] > 0} {
        error "rehearsal: the router left $report violations, see $out/reports/$report.rpt"
    }
}

# Metal only: every cell of the base stands where it stood, as it was.
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $before $name]} {
        lappend changed "$name added"
    } elseif {[dict get $before $name] ne $now} {
        lappend changed "$name changed"
    }
    dict unset before $name
}
foreach name [dict keys $before] {
    lappend changed "$name removed"
}
if {[llength $changed]} {
    error "rehearsal: [llength $changed] cells differ from the base, such as [lindex $changed 0]"
}
puts "rehearsal: [llength [$block getInsts]] cells as in the base"

# The buffer tree check reads slews, so the extraction comes first.
flow_extract [flow_env RC_RULES] $out/final.spef $flow_corners

# the stage's checks
check_placement -verbose
flow_check_macros
flow_check_supplies
flow_check_buffer_tree scan_en 0.75
flow_check_constraints $out/reports/check_setup.rpt $asynchronous_inputs
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v
write_verilog -include_pwr_gnd $out/final.pg.v

# reports on extracted wires
flow_report_timing $out/reports/func $flow_corners
set changed_paths $out/reports/changed_paths.rpt
file delete $changed_paths
foreach corner $flow_corners {
    report_checks -through [sta::db_to_sta_pin [$spare_buffer findITerm A]] -path_delay min_max -scenes $corner \
        -fields {slew cap} -digits 3 >> $changed_paths
}

# The chain's new links carry data in shift. The shift constraints are read
# over the functional ones: between registers they differ only in the
# periods and in holding scan_en and scan_mode at 1.
read_sdc constraints/shift.sdc
foreach corner $flow_corners {
    foreach iterm [list [$spare_flop findITerm SCD] [$chain_to findITerm SCD]] {
        report_checks -through [sta::db_to_sta_pin $iterm] -path_delay min_max -scenes $corner -fields {slew cap} \
            -digits 3 >> $changed_paths
    }
}
