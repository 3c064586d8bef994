# albatross compact derivative: placement: ties and port buffers, scan chains, SRAM pin drivers
# and read capture registers, timing-driven placement

set flow_corners ss_100C_1v60
source flow/albatross/setup.tcl
flow_load 2_pdn
read_sdc [flow_env FLOW_SDC]
set_routing_layers -signal $signal_layers -clock $clock_layers

# The ID register's revision ties keep their cells and nets, which tie
# repair would replace by a tie for each load (doc/plan.rst, "Release 2.1").
set revision_ties [get_cells u_regs/u_rev_*]
if {[llength $revision_ties] != 8} {
    error "place: [llength $revision_ties] revision ties, not 8"
}
set_dont_touch $revision_ties
set_dont_touch [get_nets {u_regs/rev_id[*]}]

# ties next to their loads, buffers at the ports
repair_tie_fanout sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout sky130_fd_sc_hd__conb_1/HI
buffer_ports

# The shorter strip leaves the logic less room east of the reference
# phases, and on the first trial the placer pushed the resampler west into
# the channel between u_mem_pix1 and u_mem_mag1, from 29.8% of cell area in
# the base to 33.8%: global route left 300 gcells over capacity there,
# against the base's 119. That channel is held to 30% during the two global
# placements. The legalizer takes a capped blockage for a full one, so the
# cap stands during global placement alone: held through the legalizations
# too, it emptied the channel into the 60 um gaps beside it, which then
# overflowed (223 gcells), and moved the SRAM pin drivers of u_mem_mag1 up
# to 96 um off their pins (runs/compact.rst).
proc channel_box {north south} {
    set upper [[flow_find_inst $north/u_macro] getBBox]
    set lower [[flow_find_inst $south/u_macro] getBBox]
    return [list [flow_microns [$upper xMin]] [flow_microns [$lower yMax]] [flow_microns [$upper xMax]] \
        [flow_microns [$upper yMin]]]
}
set channel_density 30
proc channel_cap {density} {
    set box [lmap value [channel_box u_mem_pix1 u_mem_mag1] { flow_dbu $value }]
    set blockage [odb::dbBlockage_create [ord::get_db_block] {*}$box]
    $blockage setMaxDensity $density
    return $blockage
}

# The result output stands under its south pins (x 1,830 to 1,890 um),
# between the reference phase column and the logic region. On the first
# trial the placer put its registers 300 to 500 um north of the pins, above
# u_mem_ref1, and the reset's assertion reached m_res_tdata[13] 0.048 ns
# late at 90 MHz, 1.65 ns of it between the register and the pin. A region
# of 180 x 180 um over the pins holds the unit's cells; others may share it.
set pin_xs [lmap port [get_ports m_res_*] {
    set box [[lindex [[[ord::get_db_block] findBTerm [get_full_name $port]] getBPins] 0] getBBox]
    flow_microns [expr {([$box xMin] + [$box xMax]) / 2}]
}]
set pins_centre [expr {([tcl::mathfunc::min {*}$pin_xs] + [tcl::mathfunc::max {*}$pin_xs]) / 2}]
set block [ord::get_db_block]
set core_y0 [flow_microns [[$block getCoreArea] yMin]]
set res_out_box [list [expr {$pins_centre - 90}] $core_y0 [expr {$pins_centre + 90}] [expr {$core_y0 + 180}]]
set region [odb::dbRegion_create $block res_out_region]
odb::dbBox_create $region {*}[lmap value $res_out_box { flow_dbu $value }]
set group [odb::dbGroup_create $region res_out_group]
set members 0
foreach inst [$block getInsts] {
    if {[string match u_res_out/* [string map {\\ {}} [$inst getName]]]} {
        $group addInst $inst
        incr members
    }
}
puts "place: $members result output cells in a region of [format {%.1f %.1f %.1f %.1f} {*}$res_out_box] um"

# first placement, by wire length, for the chain order
set placement_density 0.60
set cap [channel_cap $channel_density]
global_placement -density $placement_density
odb::dbBlockage_destroy $cap
# eight chains of equal length; the axil_clk registers end chain 3
flow_scan_stitch 8 {axil_clk 3}

# SRAM address and mask pins get a strong driver at the pin (the macro's
# 40 ps slew limit), and read data its capture register, which has half a
# period from the falling edge.
# Drivers take the first row outside the halo and capture registers the
# rows behind it.
set driver_gap 5.0
set capture_gap 10.0
set drivers [flow_drive_macro_pins {u_mem_*/u_macro/addr0[*] u_mem_*/u_macro/addr1[*] u_mem_*/u_macro/wmask0[*]} \
    sky130_fd_sc_hd__buf_8 $driver_gap]

# Data, chip select and write enable pins have no limit of their own in the
# macro's Liberty, whose tables end at 40 ps. Driven from the wrapper's
# registers across the channels they reached 0.55 ns at ss, so they get a
# driver at the pin as well.
incr drivers [flow_drive_macro_pins {u_mem_*/u_macro/din0[*] u_mem_*/u_macro/csb0 u_mem_*/u_macro/csb1 u_mem_*/u_macro/web0} \
    sky130_fd_sc_hd__buf_4 $driver_gap]
set capture [get_cells -filter "ref_name =~ sky130_fd_sc_hd__s*df*" {u_mem_*/dout0_q* u_mem_*/dout1_q*}]
set moved [flow_place_at_macro_pins $capture $capture_gap]
puts "place: $drivers SRAM pin drivers, $moved capture registers at their pins"
detailed_placement
foreach inst [concat [get_cells *_driver*] $capture] {
    [sta::sta_to_db_inst $inst] setPlacementStatus FIRM
}
flow_connect_supplies

# The core logic reset runs on a trunk along the centre channel, like the
# clock, with groups of at most 16 reset pins on a buffer at each tap. The
# AXI4-Lite reset, whose registers stand at both ends of the register
# block, gets a trunk of two taps. Both are built ahead of timing-driven
# placement, which would buffer them again.
set reset_nets [flow_reset_nets]
if {[llength $reset_nets] != 2} {
    error "place: [llength $reset_nets] reset nets, not the core and AXI4-Lite ones"
}
lassign $reset_nets core_reset axil_reset
# A stage every 1,000 um at most, and the tree's nodes halfway to their
# taps: on the release 2.1 layout the 1,064 um stage into the middle read
# 0.775 ns of slew at ss, and the 890 um from the middle to the four tap
# drivers of each half 0.783 ns, against 0.75 ns.
lassign [flow_build_trunk $core_reset 4 1000 sky130_fd_sc_hd__inv_16 sky130_fd_sc_hd__buf_16 core_reset_trunk 1] \
    trunk_cells trunk_nets reset_taps
set core_tap_count [llength $reset_taps]
set core_reset_tree [concat $trunk_nets $reset_taps]
lassign [flow_build_trunk $axil_reset 2 1100 sky130_fd_sc_hd__inv_16 sky130_fd_sc_hd__buf_16 axil_reset_trunk] \
    axil_cells axil_nets axil_taps
lappend trunk_cells {*}$axil_cells
lappend trunk_nets {*}$axil_nets
lappend reset_taps {*}$axil_taps
detailed_placement
foreach inst $trunk_cells {
    $inst setPlacementStatus FIRM
}
create_ndr -name reset_trunk -width {met3 *2 met4 *2} -spacing {met3 *2 met4 *2}
foreach net [concat $trunk_nets $reset_taps] {
    assign_ndr -ndr reset_trunk -net [$net getName]
}
set reset_cells $trunk_cells
set index 0
foreach tap $reset_taps {
    set group [flow_build_buffer_tree $tap 16 {sky130_fd_sc_hd__buf_8 sky130_fd_sc_hd__buf_16} reset_group_$index]
    lappend reset_cells {*}$group
    if {$index < $core_tap_count} {
        lappend core_reset_tree {*}[lmap inst $group { flow_output_net $inst }]
    }
    incr index
}

# Registers that drive output ports take the core reset from a short branch
# of their own, off the balanced trunk. A reset asserted mid-pass must clear
# the outputs within the cycle, and through the trunk it reached
# m_res_tdata 0.9 ns late at 90 MHz.
set port_registers [lmap cell [get_fanin -to [all_outputs] -flat -only_cells -startpoints_only] {
    expr {[get_full_name $cell] eq "" ? [continue] : $cell}
}]
set reset_names [lmap inst $reset_cells { $inst getName }]
lassign [flow_reset_branch $core_reset $port_registers $core_reset_tree sky130_fd_sc_hd__buf_16 \
    {sky130_fd_sc_hd__buf_8 sky130_fd_sc_hd__buf_16} core_reset_ports] branch_cells branch_nets
set reset_cells [lmap name $reset_names {
    set inst [[ord::get_db_block] findInst $name]
    expr {$inst eq "NULL" ? [continue] : $inst}
}]
lappend reset_cells {*}$branch_cells
foreach net $branch_nets {
    if {[regexp {_feed_out$} [$net getName]]} {
        assign_ndr -ndr reset_trunk -net [$net getName]
    }
}

# Repair would buffer the long trunk nets against switching neighbours
# as well, which no limit asks for: that strung about 50 repeaters into
# the reset of release 1.0. The trees' nets and cells are kept as built.
set reset_nets [lsort -unique [concat $trunk_nets $reset_taps [lmap inst $reset_cells { flow_output_net $inst }]]]
set_dont_touch [lmap inst $reset_cells { $inst getName }]
set_dont_touch [lmap net $reset_nets { $net getName }]
puts "place: reset trees of [llength $reset_cells] cells"

# timing-driven placement from the first one
set cap [channel_cap $channel_density]
global_placement -incremental -timing_driven -density $placement_density
odb::dbBlockage_destroy $cap

# Clock gates stand at the centre of the registers that they drive, and
# each macro gate at its macro's clock pin.
puts "place: [flow_place_clock_gates sky130_fd_sc_hd__sdlclkp_* $driver_gap] clock gates placed"
set_placement_padding -masters $padded_masters -left 1 -right 1
detailed_placement

estimate_parasitics -placement

# Repair leaves nets under case analysis alone, and scan_en and scan_mode
# need their buffer trees, so their case is lifted for the repair.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en scan_mode}]
detailed_placement
flow_connect_supplies

# Spare groups for metal-only changes: sites as a cover of the logic, a
# complete group within 250 um of every logic cell, then more by density
# (doc/plan.rst, "Release 2.1"). They come after repair, so that
# its buffers are covered too. On the shorter strip the cover needs fewer
# groups than the base's 64, so the density rule adds groups up to 64
# (doc/plan.rst, "Release 4.0").
flow_spare_table [flow_path spare_cells.txt]
exec python3 scripts/spare_sites.py [flow_path spare_cells.txt] [flow_path spare_sites.txt] \
    --radius 221 --margin 80 --extra 64 --max-groups 64 >@ stdout
set spares [flow_add_spares [flow_path spare_sites.txt]]
puts "place: [flow_keep_spares $spares] spare cells kept dont_touch"
detailed_placement
# no later legalization moves a spare off its site
foreach inst $spares {
    $inst setPlacementStatus FIRM
}
flow_connect_supplies

# the stage's checks
check_placement -verbose
flow_check_macros
flow_check_supplies
flow_check_constraints [flow_path reports/3_place_check_setup.rpt] $asynchronous_inputs
flow_save 3_place
write_verilog [flow_path 3_place.v]

# reports at ss with wires estimated from the placement
estimate_parasitics -placement
set reports [flow_path reports]
report_worst_slack -max > $reports/3_place_wns.rpt
report_tns >> $reports/3_place_wns.rpt
report_worst_slack -min >> $reports/3_place_wns.rpt
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 3 > $reports/3_place_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_electrical.rpt
report_design_area > $reports/3_place_area.rpt
global_route -allow_congestion -congestion_report_file $reports/3_place_congestion.rpt

# reports of the tool's own, where it has them
if {[info exists ::env(FLOW_PLACE_HOOK)]} {
    source $::env(FLOW_PLACE_HOOK)
}
