# albatross metal-only rehearsal on the routed base: one spare flop joins a
# scan chain and one spare buffer takes over a load of a signal net, with
# no cell added, removed or moved

set flow_corners {ss_100C_1v60 ff_n40C_1v95}
source flow/albatross/setup.tcl
flow_load final
set ::clock_tree_built 1
read_sdc [flow_env FLOW_SDC]
set_routing_layers -signal $signal_layers -clock $clock_layers

set out [flow_env METAL_OUT]
file mkdir $out/reports
set block [ord::get_db_block]

proc rehearsal_inst {name} {
    set cell [get_cells -quiet [string map {[ \\[ ] \\]} $name]]
    if {$cell eq ""} {
        error "rehearsal: no cell $name"
    }
    return [sta::sta_to_db_inst $cell]
}

proc rehearsal_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "rehearsal: [$inst getName] has no pin $pin"
    }
    return [$iterm getNet]
}

# Pins of a dont_touch spare and its tie net can only be moved with the
# flag lifted; it is set again once the pin is on its new net.
proc rehearsal_move_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    set kept [$inst isDoNotTouch]
    set old_kept [expr {$old ne "NULL" && [$old isDoNotTouch]}]
    $inst setDoNotTouch 0
    if {$old_kept} {
        $old setDoNotTouch 0
    }
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch $kept
    if {$old_kept} {
        $old setDoNotTouch 1
    }
    lappend ::touched $net
    if {$old ne "NULL"} {
        lappend ::touched $old
    }
}

# cells as they stand, fill and taps included
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Group 40 stands in the reference phase store's register band, south of
# u_mem_ref1. Its flop shares the leaf clock net of the chain 0 link
# din0_q[4] -> din0_q[6], and its buffer stands 9 um from a nand2 load of
# the resampler's cos_q[12], whose paths have over 4 ns of setup slack at ss.
set spare_flop [rehearsal_inst spare_40_sdfrtp_2_0]
set spare_buffer [rehearsal_inst spare_40_buf_4_0]
set chain_from [rehearsal_inst {u_mem_ref1/din0_q[4]$_DFFE_PP_}]
set chain_to [rehearsal_inst {u_mem_ref1/din0_q[6]$_DFFE_PP_}]
set load [rehearsal_inst _31809_]
set load_pin B
set signal [rehearsal_net [rehearsal_inst {u_resamp/u_coord/cos_q[12]$_DFF_P_}] Q]
set tie_lo [$block findNet spare_40_lo]

# the base as this change expects it
set link [rehearsal_net $chain_from Q]
set faults {}
if {[rehearsal_net $chain_to SCD] ne $link} {
    lappend faults "[$chain_to getName]/SCD is not on [$chain_from getName]/Q"
}
if {[rehearsal_net $spare_flop CLK] ne [rehearsal_net $chain_to CLK]} {
    lappend faults "the spare flop and [$chain_to getName] are on different clock nets"
}
foreach pin {D SCD SCE} {
    if {[rehearsal_net $spare_flop $pin] ne $tie_lo} {
        lappend faults "[$spare_flop getName]/$pin is not tied low"
    }
}
if {[rehearsal_net $spare_flop Q] ne "NULL" || [rehearsal_net $spare_buffer X] ne "NULL"} {
    lappend faults "a spare output is already in use"
}
if {[rehearsal_net $spare_buffer A] ne $tie_lo || [rehearsal_net $load $load_pin] ne $signal} {
    lappend faults "the buffer or its load is not as expected"
}
if {[llength $faults]} {
    error "rehearsal: the base differs: [join $faults {; }]"
}
set scan_enable [rehearsal_net $chain_to SCE]

set touched {}
global_route -start_incremental

# scan chain 0: din0_q[4] -> spare -> din0_q[6], the spare's SCE on the
# scan_en tree net of its neighbours, its D left on the tie
rehearsal_move_pin $spare_flop SCD $link
set spare_q [odb::dbNet_create $block spare_40_sdfrtp_2_0_q]
rehearsal_move_pin $spare_flop Q $spare_q
rehearsal_move_pin $chain_to SCD $spare_q
rehearsal_move_pin $spare_flop SCE $scan_enable

# the spare buffer between cos_q[12] and the nand2's B input
rehearsal_move_pin $spare_buffer A $signal
set buffered [odb::dbNet_create $block spare_40_buf_4_0_x]
rehearsal_move_pin $spare_buffer X $buffered
rehearsal_move_pin $load $load_pin $buffered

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
    report_checks -through [get_pins spare_40_buf_4_0/A] -path_delay min_max -scenes $corner -fields {slew cap} \
        -digits 3 >> $changed_paths
}

# The chain's new links carry data in shift. The shift constraints are read
# over the functional ones: between registers they differ only in the
# periods and in holding scan_en and scan_mode at 1.
read_sdc constraints/shift.sdc
foreach corner $flow_corners {
    foreach pin [list spare_40_sdfrtp_2_0/SCD {u_mem_ref1/din0_q\[6\]$_DFFE_PP_/SCD}] {
        report_checks -through [get_pins $pin] -path_delay min_max -scenes $corner -fields {slew cap} -digits 3 \
            >> $changed_paths
    }
}
