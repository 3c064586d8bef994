# albatross clock trees, timing repair at the slow and fast corners, and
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

# Trees for core_clk and axil_clk. The SRAM clock pins hang on the core
# tree with the flops. Skew is bounded, since the port budgets follow the
# mean arrival, and the bound stays near the clock check's 2% of the
# period. A bound of 0.2 ns made the core tree 4.4 ns deep against 3.2 ns
# here. The router's own tree command, with the bound, stands in the hook.
set ::tree_skew 0.25
if {[info exists ::env(FLOW_CTS_HOOK)]} {
    source $::env(FLOW_CTS_HOOK)
} else {
    clock_tree_synthesis
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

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

# Port budgets now follow the mean arrival of each tree.
set ::clock_tree_built 1
read_sdc [flow_env FLOW_SDC]
estimate_parasitics -placement
flow_report_timing [flow_path reports/4_cts_tree] $flow_corners

repair_design

# Setup at ss, then hold with a margin at both corners. The fast corner
# has the shortest paths; the margin covers the move from estimated to
# extracted wires.
set hold_margin 0.1
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin $hold_margin
flow_repair_static_tree scan_en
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
