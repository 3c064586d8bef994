# albatross release 1.2: functional ECO on the routed release 1.1 layout
# The unit clock gates open while the core logic reset is asserted, and
# delay cells mend hold between the two clocks at ff. Only new cells are
# placed, each in the place of a fill or decap cell, and only their nets are
# routed again.

set flow_corners {ss_100C_1v60 ff_n40C_1v95}
source flow/albatross/setup.tcl
read_db [file join [flow_env ECO1_START] final.odb]
flow_design_settings
set ::clock_tree_built 1
read_sdc [flow_env FLOW_SDC]
set_routing_layers -signal $signal_layers -clock $clock_layers

# sign-off's extraction of the start layout, by OpenROAD
foreach corner $flow_corners {
    read_spef -corner $corner [file join [flow_env ECO1_SPEF] $corner.spef]
}
set reports [flow_path reports]
file mkdir $reports
flow_report_timing $reports/7_eco1_before $flow_corners

set block [ord::get_db_block]
set eco_cells {}
set removed {}
set touched {}

# Free sites: every fill and decap cell, with its row edges, and the edges of
# the cells that need a free site beside them.
set slots {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^sky130_fd_sc_hd__(decap|fill)_[0-9]+$} $master]} continue
    set box [$inst getBBox]
    lappend slots [list $inst [$box xMin] [$box yMin] [$box xMax]]
}
set padded_edges {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $padded_masters} continue
    set box [$inst getBBox]
    dict set padded_edges [list [$box yMin] [$box xMin]] 1
    dict set padded_edges [list [$box yMin] [$box xMax]] 1
}
puts "eco1: [llength $slots] fill and decap cells"

# The nearest fill or decap cell at least as wide as the new cell, with no
# padded cell at its left edge, gives its place to the new cell; the fill
# step at the end closes the gap on its right.
proc eco1_place {inst x y} {
    global slots padded_edges removed
    set width [[$inst getMaster] getWidth]
    set best ""
    set best_distance 0
    foreach slot $slots {
        lassign $slot filler left bottom right
        if {$right - $left < $width || [dict exists $padded_edges [list $bottom $left]]} continue
        set distance [expr {abs($left - $x) + abs($bottom - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $slot
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "eco1: no free place for [$inst getName]"
    }
    lassign $best filler left bottom right
    set orient [$filler getOrient]
    lappend removed [$filler getName]
    set index [lsearch -exact $slots $best]
    set slots [lreplace $slots $index $index]
    odb::dbInst_destroy $filler
    $inst setOrient $orient
    $inst setLocation $left $bottom
    $inst setPlacementStatus PLACED
    puts [format "eco1: %s at (%.2f, %.2f) um, %.1f um from its load" [$inst getName] \
        [flow_microns $left] [flow_microns $bottom] [flow_microns $best_distance]]
}

proc eco1_pin_location {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco1_touch {net} {
    global touched
    dict set touched [$net getName] $net
}

global_route -start_incremental

# reset term at the unit clock gates
# The core logic reset leaves the register block through the mux that
# selects core_run_q, or the synchronized port in scan mode, and reaches the
# reset pins through the reset trunk's buffers and inverters. Nets of the
# trunk that drive reset pins directly carry the reset at the pins' own
# polarity, low while asserted.
set run_flop [flow_find_inst {u_regs/u_core/core_run_q$_DFF_P_}]
if {$run_flop eq "NULL"} {
    error "eco1: no core_run_q register"
}
set reset_mux ""
foreach iterm [[[$run_flop findITerm Q] getNet] getITerms] {
    if {[$iterm isInputSignal] && [string match sky130_fd_sc_hd__mux2_* [[[$iterm getInst] getMaster] getName]]} {
        set reset_mux [$iterm getInst]
    }
}
if {$reset_mux eq ""} {
    error "eco1: no reset mux after core_run_q"
}
set reset_leaves {}
set frontier [list [list [flow_output_net $reset_mux] 0]]
while {[llength $frontier] > 0} {
    set frontier [lassign $frontier entry]
    lassign $entry net inverted
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [[$iterm getMTerm] getName]
        if {$pin in {RESET_B SET_B} && !$inverted} {
            dict set reset_leaves [$net getName] $net
        }
        set master [[[$iterm getInst] getMaster] getName]
        if {[flow_is_repeater $master]} {
            set kind [flow_cell_kind $master]
            lappend frontier [list [flow_output_net [$iterm getInst]] [expr {$kind eq "inverter" ? !$inverted : $inverted}]]
        }
    }
}
puts "eco1: [dict size $reset_leaves] nets of the core logic reset drive reset pins"

set gates {}
foreach inst [$block getInsts] {
    if {[string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}
set gates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates]
if {[llength $gates] != 4} {
    error "eco1: [llength $gates] clock gates, four expected"
}
foreach gate $gates {
    regexp {u_cg_([a-z]+)} [$gate getName] -> unit
    set gate_pin [$gate findITerm GATE]
    set enable [$gate_pin getNet]
    lassign [eco1_pin_location $gate_pin] x y

    # the reset net with a pin nearest the gate
    set reset ""
    set reset_distance 0
    dict for {name net} $reset_leaves {
        foreach iterm [$net getITerms] {
            lassign [eco1_pin_location $iterm] px py
            set distance [expr {abs($px - $x) + abs($py - $y)}]
            if {$reset eq "" || $distance < $reset_distance} {
                set reset $net
                set reset_distance $distance
            }
        }
    }

    set cell [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__or2b_1] eco1_${unit}_gate_reset]
    set gated_enable [odb::dbNet_create $block eco1_${unit}_gate_enable]
    $gate_pin disconnect
    [$cell findITerm A] connect $enable
    # The reset trees are kept from repair by dont_touch, which also bars a
    # new load: lifted for the connection alone.
    $reset setDoNotTouch 0
    [$cell findITerm B_N] connect $reset
    $reset setDoNotTouch 1
    [$cell findITerm X] connect $gated_enable
    $gate_pin connect $gated_enable
    eco1_place $cell $x $y
    lappend eco_cells $cell
    foreach net [list $enable $reset $gated_enable] {
        eco1_touch $net
    }
    puts [format "eco1: %s enable %s, reset from %s (a pin %.1f um away)" [$gate getName] [$enable getName] \
        [$reset getName] [flow_microns $reset_distance]]
}

# hold between the clocks at ff
# Each endpoint of a path between the clocks that holds less than 0.13 ns
# gets a delay cell in front of its data pin, the smallest that brings it to
# 0.15 ns, on the start layout's extraction. New nets have no parasitics
# yet, and the cells stand beside their endpoints.
set hold_corner ff_n40C_1v95
set hold_cells {sky130_fd_sc_hd__dlygate4sd1_1 sky130_fd_sc_hd__dlygate4sd2_1 sky130_fd_sc_hd__dlygate4sd3_1}
set endpoints {}
foreach {from to} {axil_clk core_clk core_clk axil_clk} {
    foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay min -corner $hold_corner \
                      -group_path_count 1000 -endpoint_path_count 1 -slack_max 0.13] {
        lappend endpoints [get_full_name [$path pin]]
    }
}
puts "eco1: [llength $endpoints] endpoints between the clocks hold less than 0.13 ns at ff"

proc eco1_hold_slack {pin} {
    global hold_corner
    set worst ""
    foreach {from to} {axil_clk core_clk core_clk axil_clk} {
        foreach path [find_timing_paths -from [get_clocks $from] -to [get_pins $pin] -path_delay min -corner $hold_corner \
                          -endpoint_path_count 1] {
            set slack [expr {[$path slack] * 1e9}]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
    }
    return $worst
}

proc eco1_setup_slack {pin} {
    set path [lindex [find_timing_paths -to [get_pins $pin] -path_delay max -corner ss_100C_1v60] 0]
    return [expr {[$path slack] * 1e9}]
}

set index 0
foreach pin_name $endpoints {
    set before_hold [eco1_hold_slack $pin_name]
    set before_setup [eco1_setup_slack $pin_name]
    set divider [string last / $pin_name]
    set load_inst [flow_find_inst [string range $pin_name 0 [expr {$divider - 1}]]]
    if {$load_inst eq "NULL"} {
        error "eco1: no instance for $pin_name in the database"
    }
    set load [$load_inst findITerm [string range $pin_name [expr {$divider + 1}] end]]
    set source [$load getNet]
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $hold_cells 0]] eco1_hold_$index]
    set delayed [odb::dbNet_create $block eco1_hold_${index}_out]
    $load disconnect
    [$cell findITerm A] connect $source
    [$cell findITerm X] connect $delayed
    $load connect $delayed
    lassign [eco1_pin_location $load] x y
    eco1_place $cell $x $y
    foreach master $hold_cells {
        if {[[$cell getMaster] getName] ne $master} {
            $cell swapMaster [[ord::get_db] findMaster $master]
        }
        set after_hold [eco1_hold_slack $pin_name]
        if {$after_hold >= 0.15} break
    }
    set after_setup [eco1_setup_slack $pin_name]
    puts [format "eco1: %s %s hold %.3f -> %.3f ns at ff, setup %.3f -> %.3f ns at ss" $pin_name \
        [[$cell getMaster] getName] $before_hold $after_hold $before_setup $after_setup]
    if {$after_hold < 0.15 || $after_setup < 1.0} {
        error "eco1: $pin_name not mended"
    }
    lappend eco_cells $cell
    eco1_touch $source
    eco1_touch $delayed
    incr index
}

# Nets whose pins changed lose their wires and are routed again; every other
# wire stays.
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco1: [llength $eco_cells] cells added, [llength $removed] fill and decap cells removed, [dict size $touched] nets routed again"
flow_connect_supplies
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/7_eco1_congestion.rpt

# The router cures antennas on the new wires with metal alone, so that no
# cell is added beyond the list above.
detailed_route -output_drc $reports/7_eco1_drc.rpt -bridge_antennas -verbose 1
check_antennas -report_file $reports/7_eco1_antenna.rpt

filler_placement -prefix ECO1_FILL_ {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
    sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
flow_connect_supplies

# what the ECO changed, for the frozen table and the record
set handle [open $reports/7_eco1_changes.tsv w]
puts $handle "change\tinstance\tcell\tx_um\ty_um"
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match eco1_* $name] && ![string match ECO1_FILL_* $name]} continue
    lassign [$inst getLocation] x y
    puts $handle [format "added\t%s\t%s\t%.3f\t%.3f" $name [[$inst getMaster] getName] [flow_microns $x] [flow_microns $y]]
}
foreach name $removed {
    puts $handle "removed\t$name\t\t\t"
}
close $handle

# the stage's checks
check_placement -verbose
flow_check_macros
flow_check_supplies
flow_check_constraints [flow_path reports/7_eco1_check_setup.rpt] $asynchronous_inputs
flow_save 7_eco1
write_verilog [flow_path 7_eco1.v]

flow_extract [flow_env RC_RULES] [flow_path 7_eco1.spef] $flow_corners
flow_report_timing $reports/7_eco1 $flow_corners
flow_report_clocks $reports/7_eco1_clocks.tsv $flow_corners {core_clk axil_clk}
