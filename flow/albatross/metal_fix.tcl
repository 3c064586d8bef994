# albatross revision 0x02: the pairing fix in metal on the routed release 3.0
# layout, made of spare cells and moved pins

set flow_corners {ss_100C_1v60 ff_n40C_1v95}
source flow/albatross/setup.tcl
flow_load final
set ::clock_tree_built 1
read_sdc [flow_env FLOW_SDC]
set_routing_layers -signal $signal_layers -clock $clock_layers

set out [flow_env METAL_OUT]
file mkdir $out/reports
set block [ord::get_db_block]

# The change is a substitution of nets in this base's netlist, so every pin
# is named as the base has it, and the stage stops where the base differs.
# Names are compared without the database's escapes.
proc fix_name {object} {
    return [string map {\\ ""} [$object getName]]
}

proc fix_inst {name master} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        set inst [[ord::get_db_block] findInst [string map {/ \\/ [ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        error "metal fix: the base has no cell $name"
    }
    if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__$master"} {
        error "metal fix: $name is [[$inst getMaster] getName], not $master"
    }
    return $inst
}

proc fix_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "metal fix: [$inst getName] has no pin $pin"
    }
    return [$iterm getNet]
}

proc fix_expect {inst pin name} {
    set net [fix_net $inst $pin]
    set found [expr {$net eq "NULL" ? "no net" : [fix_name $net]}]
    if {$found ne $name} {
        error "metal fix: [$inst getName]/$pin is on $found, not $name"
    }
    return $net
}

# Puts pins of one cell on other nets, given as a dict of pin and net. Pins
# of a dont_touch cell or net move only with the flag lifted, so it is
# lifted for the move and set again after it.
proc fix_connect {inst pins} {
    set nets {}
    dict for {pin net} $pins {
        foreach end [list [fix_net $inst $pin] $net] {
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
        set iterm [$inst findITerm $pin]
        $iterm disconnect
        $iterm connect $net
        puts "metal fix: [$inst getName]/$pin on [$net getName]"
    }
    foreach net $nets flag $kept {
        $net setDoNotTouch $flag
    }
    $inst setDoNotTouch $inst_kept
    lappend ::touched {*}$nets
}

# A spare gate of the group whose inputs are all on the group's ties and
# whose output is open.
proc fix_spare {group master index inputs output} {
    set inst [fix_inst ${group}_${master}_$index $master]
    set ties [list [[ord::get_db_block] findNet ${group}_lo] [[ord::get_db_block] findNet ${group}_hi]]
    foreach pin $inputs {
        if {[lsearch -exact $ties [fix_net $inst $pin]] < 0} {
            error "metal fix: [$inst getName]/$pin is not on a tie of its group"
        }
    }
    if {[fix_net $inst $output] ne "NULL"} {
        error "metal fix: [$inst getName]/$output is in use"
    }
    return $inst
}

# cells as they stand, fill and taps included
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# the base's pins and nets
set ref_valid [fix_expect [fix_inst rebuffer2598 clkinv_8] Y net2598]
fix_expect [fix_inst _21901_ inv_1] A {u_tile_in/ref_valid_q}
fix_expect [fix_inst rebuffer2598 clkinv_8] A _00810_
set live_valid [fix_expect [fix_inst rebuffer2595 inv_2] Y net2595]
fix_expect [fix_inst rebuffer2596 inv_4] A {u_tile_in/live_valid_q}
set no_begin [fix_expect [fix_inst rebuffer5793 inv_4] Y net5793]
set begin_or_drop [fix_inst _22110_ o21ai_2]
fix_expect $begin_or_drop A1 net8494
fix_expect $begin_or_drop A2 {u_regs/u_core/command_seen_q[1]}
fix_expect $begin_or_drop B1 net5793

set start [fix_inst _22177_ o2111ai_1]
fix_expect $start C1 net2598
fix_expect $start D1 _01026_
set hold [fix_inst _40296_ a22o_1]
fix_expect $hold A1 net2598
fix_expect $hold A2 net2595
set restart [fix_inst _22114_ nand3_1]
fix_expect $restart B _01025_
set note [fix_inst _40353_ a21o_1]
fix_expect $note A1 _01026_
fix_expect $note A2 {u_seq/ref_is_current_q}

# Group 03 is the nearest complete group to the sequencer's start logic,
# about 120 um to the north-east.
set group ${spare_prefix}03
set either_n [fix_spare $group nor2_2 0 {A B} Y]
set either [fix_spare $group inv_2 0 {A} Y]
set abandon [fix_spare $group nand2_2 0 {A B} Y]
set handle [open $out/reports/spares_used.txt w]
puts $handle [join [lmap inst [list $either_n $either $abandon] { $inst getName }] "\n"]
close $handle

# The revision ties as the base has them: each drives its bit of rev_id
# from exactly one output, HI for a 1.
set revision_bits 8
set base_revision 0
set revision_ties {}
for {set bit 0} {$bit < $revision_bits} {incr bit} {
    set tie [fix_inst u_regs/u_rev_$bit conb_1]
    set rev_net [$block findNet "u_regs\\/rev_id\\\[$bit\\\]"]
    set on_hi [expr {[fix_net $tie HI] eq $rev_net}]
    set on_lo [expr {[fix_net $tie LO] eq $rev_net}]
    if {$rev_net eq "NULL" || $on_hi == $on_lo} {
        error "metal fix: [$tie getName] does not drive rev_id\[$bit\] from one output"
    }
    incr base_revision [expr {$on_hi << $bit}]
    lappend revision_ties $tie
}
set revision 0x02
if {$base_revision != 0x01} {
    error [format "metal fix: the base reads revision 0x%02x, not 0x01" $base_revision]
}

# paths through the pins that move, on the base's wires
flow_extract [flow_env RC_RULES] $out/base.spef $flow_corners
set moved_pins [list [$start findITerm C1] [$hold findITerm A1] [$restart findITerm B] [$note findITerm A1]]
proc fix_report_paths {file pins corners} {
    file delete $file
    foreach corner $corners {
        foreach iterm $pins {
            report_checks -through [sta::db_to_sta_pin $iterm] -path_delay min_max -scenes $corner \
                -fields {slew cap} -digits 3 >> $file
        }
    }
}
fix_report_paths $out/reports/base_paths.rpt $moved_pins $flow_corners

set touched {}
global_route -start_incremental

# reference-valid OR live-valid at the start condition and the slot 0 hold
set either_n_net [odb::dbNet_create $block [$either_n getName]_y]
set either_net [odb::dbNet_create $block [$either getName]_y]
fix_connect $either_n [dict create A $ref_valid B $live_valid Y $either_n_net]
fix_connect $either [dict create A $either_n_net Y $either_net]
fix_connect $start [dict create C1 $either_net]
fix_connect $hold [dict create A1 $either_net]

# The abandon term takes a drop from REF_VALID, which the tile writer clears
# a cycle after the command, in place of the command itself. Its base input,
# ref_begin or DROP_REF, also feeds the tile writer and the reference note,
# so the term alone takes the new net.
set abandon_net [odb::dbNet_create $block [$abandon getName]_y]
fix_connect $abandon [dict create A $no_begin B $ref_valid Y $abandon_net]
fix_connect $restart [dict create B $abandon_net]

# Only a new reference ends the reference note: its hold term takes
# ref_begin's complement alone in place of (ref_begin or DROP_REF)'s.
fix_connect $note [dict create A1 $no_begin]

# A tie whose bit changes swaps its two nets, so that its rev_id net moves
# to the other output and the unused net with it.
for {set bit 0} {$bit < $revision_bits} {incr bit} {
    set tie [lindex $revision_ties $bit]
    if {(($base_revision ^ $revision) >> $bit) & 1} {
        fix_connect $tie [dict create HI [fix_net $tie LO] LO [fix_net $tie HI]]
    }
}

set names {}
foreach net [lsort -unique $touched] {
    lappend names [$net getName]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set handle [open $out/reports/nets.txt w]
puts $handle [join [lsort $names] "\n"]
close $handle
puts "metal fix: [llength $names] nets routed again: [join [lsort $names] {, }]"
global_route -end_incremental

# The router moves wires of other nets to make way, and rewrites some that
# it takes for unsound even where nothing changed. Their wires are marked
# fixed for the route, so that only the nets of the change are routed.
set fixed_nets {}
foreach net [$block getNets] {
    if {[lsearch -exact $names [$net getName]] < 0 && [$net getWire] ne "NULL"} {
        lappend fixed_nets [list $net [$net getWireType]]
        $net setWireType FIXED
    }
}
detailed_route -output_drc $out/reports/drc.rpt -verbose 1
foreach entry $fixed_nets {
    lassign $entry net type
    $net setWireType $type
}
check_antennas -report_file $out/reports/antenna.rpt
foreach report {drc antenna} {
    if {[file size $out/reports/$report.rpt] > 0} {
        error "metal fix: the router left $report violations, see $out/reports/$report.rpt"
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
    error "metal fix: [llength $changed] cells differ from the base, such as [lindex $changed 0]"
}
puts "metal fix: [llength [$block getInsts]] cells as in the base"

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
fix_report_paths $out/reports/fixed_paths.rpt $moved_pins $flow_corners
