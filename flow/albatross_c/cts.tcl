# albatross compact derivative: clock trees, timing repair at the slow and fast corners, and
# detailed placement

set flow_corners {ss_100C_1v60 ff_n40C_1v95}
source flow/albatross/setup.tcl
flow_load 3_place
read_sdc [flow_env FLOW_SDC]
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# The padded cells take their free sites before anything else moves.
set_placement_padding -masters $padded_masters -left 1 -right 1
detailed_placement

# core_clk trunk on the centre channel, from the west pins to eight taps,
# with a stage at most every 1,100 um
lassign [flow_build_trunk [flow_clock_root_net core_clk] 8 1100 sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__clkbuf_16 \
    core_clk_trunk] trunk_cells trunk_nets tap_nets gate_branches
detailed_placement
foreach inst $trunk_cells {
    $inst setPlacementStatus FIRM
}
create_ndr -name clock_trunk -width {met3 *2 met4 *2} -spacing {met3 *2 met4 *2}
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}
set_dont_touch [lmap inst $trunk_cells { $inst getName }]
set_dont_touch [lmap net $trunk_nets { $net getName }]
puts "cts: trunk of [llength $trunk_cells] cells to [llength $tap_nets] taps"

# The tree builder makes the trees below the taps and the gates over
# registers, and the axil_clk tree. A macro gate drives one clock pin.
set gate_nets {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]] && ![flow_is_macro_gate $inst]} {
        lappend gate_nets [[$inst findITerm GCLK] getNet]
    }
}
set ::tree_nets [lmap net [concat $tap_nets $gate_nets [list [flow_clock_root_net axil_clk]]] { $net getName }]
set ::tree_skew 0.25
if {[info exists ::env(FLOW_CTS_HOOK)]} {
    source $::env(FLOW_CTS_HOOK)
} else {
    clock_tree_synthesis -clk_nets $::tree_nets
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Each macro gate takes the net of its tap's tree, within 500 um, at which
# the macro's clock pin comes nearest the wrapper's registers, and a delay
# cell where it still comes more than 0.1 ns early.
set macro_gates [flow_macro_gates]
set gate_delay_cells {
    sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkdlybuf4s18_1
    sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s50_1 sky130_fd_sc_hd__dlygate4sd1_1
}
set removed [flow_hook_macro_gates $macro_gates $tap_nets core_clk ss_100C_1v60 500 8 0.1 sky130_fd_sc_hd__clkbuf_8 $gate_delay_cells \
    {estimate_parasitics -placement}]
puts "cts: [llength $macro_gates] macro gates hooked, $removed tree buffers left without a load removed"

# Every branch of the core tree, tap or gate, gets delay cells at its root
# that bring it to 0.1 ns after the latest one, and its driver is sized.
# The ECO sizes the same cells again on the extraction, either way. An edge
# of 0.25 ns at ss is about the 150 ps that sign-off allows at a register's
# clock pin at tt.
unset_dont_touch [lmap inst $trunk_cells { $inst getName }]
unset_dont_touch [lmap net $trunk_nets { $net getName }]
flow_balance_branches [concat $tap_nets $gate_branches] core_clk ss_100C_1v60 0.03 0.25 0.1 $clock_delay_cells \
    $clock_driver_sizes {estimate_parasitics -placement}
set_dont_touch [lmap inst $trunk_cells { $inst getName }]
set_dont_touch [lmap net $trunk_nets { $net getName }]

# A clock net that drives registers straight from a gate or a port has no
# tree, which the clock check fails; small gated groups can be left so.
set bare [flow_bare_clock_nets]
foreach net $bare {
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_4 -net $net -buffer_name [string map {/ _ [ _ ] _} $net]_tree \
        -net_name [string map {/ _ [ _ ] _} $net]_tree
}
puts "cts: [llength $bare] clock nets without a tree given a buffer"

# The two trees are timed together, so the shorter one is brought to the
# longer one's mean arrival at the slow corner by delay cells at its root.
estimate_parasitics -placement
flow_balance_trees core_clk axil_clk ss_100C_1v60 0.05 sky130_fd_sc_hd__clkbuf_2 {estimate_parasitics -placement}

# The reset branch to the port registers runs 1,700 um from the reset's
# source to its group buffers, and their inputs saw 1.28 ns of slew at ss.
# A repeater beside the group nearest the source drives the far groups,
# within 600 um of it, and the nearest group, which clears s_tile_tready,
# stays on the feed, since through the repeater its assertion missed by
# 0.14 ns at 90 MHz. The repeater goes in once the trees stand, since put
# in at placement it moved the registers under them.
set feed_net [[ord::get_db_block] findNet core_reset_ports_feed_out]
lassign [flow_nearest_load $feed_net] nearest_x nearest_y nearest
set branch_net [flow_insert_repeater core_reset_ports_feed_out sky130_fd_sc_hd__buf_16 core_reset_ports_repeater \
    $nearest_x $nearest_y [list $nearest]]
assign_ndr -ndr reset_trunk -net [$branch_net getName]

# Port budgets now follow the mean arrival of each tree.
set ::clock_tree_built 1
read_sdc [flow_env FLOW_SDC]
estimate_parasitics -placement
flow_report_timing [flow_path reports/4_cts_tree] $flow_corners

# as at placement, with the scan ports' case lifted so that their nets are
# repaired too
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# Setup at ss, then hold with a margin at both corners. The fast corner
# has the shortest paths; the margin covers the move from estimated to
# extracted wires. Setup repair closes near misses by resizing the clock
# tree as well, which at 90 MHz gave the core tree's leaves 0.46 mW more
# power at 75 MHz and left its branches 0.58 ns apart, so that part of the
# repair is left out.
set hold_margin 0.1
repair_timing -setup -setup_margin 0.05 -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin
flow_repair_static_tree scan_en
flow_repair_static_tree scan_mode
flow_buffer_bare_outputs sky130_fd_sc_hd__buf_4
detailed_placement
flow_connect_supplies

# the stage's checks
check_placement -verbose
flow_check_macros
flow_check_supplies
flow_check_buffer_tree scan_en 0.75
flow_check_constraints [flow_path reports/4_cts_check_setup.rpt] $asynchronous_inputs
flow_save 4_cts

estimate_parasitics -placement
flow_report_timing [flow_path reports/4_cts] $flow_corners
flow_report_clocks [flow_path reports/4_cts_clocks.tsv] $flow_corners {core_clk axil_clk}
