# albatross compact derivative: routing: global route with repair, antennas, detailed route,
# filler and decap cells

set flow_corners {ss_100C_1v60 ff_n40C_1v95}
source flow/albatross/setup.tcl
flow_load 4_cts

# Port budgets follow the tree from here on.
set ::clock_tree_built 1
read_sdc [flow_env FLOW_SDC]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters $padded_masters -left 1 -right 1

# Capacity kept back on each layer for detailed routing. met1 carries the
# rails and most pin access, and met2 the SRAM pin columns, so they keep the
# most; the placement stages don't read these values.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1

# The reset trees' long nets, which repair leaves alone, route on met3 and
# met4. Left to take met1 and met2, a tap net of 1,950 um gave its far
# registers 0.80 ns of slew at ss, over the 0.75 ns limit.
set ::long_reset_nets [lmap net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    expr {$rule ne "NULL" && [$rule getName] eq "reset_trunk" ? [$net getName] : [continue]}
}]
if {[info exists ::env(FLOW_ROUTE_HOOK)]} {
    source $::env(FLOW_ROUTE_HOOK)
}

flow_buffers_to_ports 3.0 {core_clk axil_clk}
detailed_placement
flow_connect_supplies

set reports [flow_path reports]
global_route -congestion_report_file $reports/5_route_congestion_first.rpt
estimate_parasitics -global_routing

# The trees were balanced on placement estimates. Global routes and
# extraction put them up to 0.15 ns apart at ss, within what the port clock
# check allows; moving delay cells at this stage left a slow root wire.
flow_report_timing $reports/5_route_global $flow_corners

# repair on global routes, then the route again over the moved cells
repair_design
repair_timing -setup -setup_margin 0.05 -skip_last_gasp
repair_timing -hold -hold_margin 0.08
flow_repair_static_tree scan_en
flow_repair_static_tree scan_mode
detailed_placement
flow_connect_supplies
global_route -congestion_report_file $reports/5_route_congestion.rpt
estimate_parasitics -global_routing
flow_report_timing $reports/5_route_repaired $flow_corners

# Antennas: diodes on global routes, well below the ratios. The router's
# own count of met4 side area came out 3 to 4 times under the antenna
# check's on the same layout (three nets over the rule at a margin of 30),
# and the SRAM inputs carry only the gate area that their run-time LEF gives.
# The router's repair may also put a repeater into a net, and on the trial
# of runs/compact.rst it put one between the trunk's branch driver and a
# unit gate, whose branch then came 0.3 ns after the others, where the ECO
# can no longer reach it. Diodes alone serve here; what they leave, the
# ECO's diodes take.
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 75 -diode_only
detailed_placement
flow_connect_supplies
check_placement -verbose

detailed_route -output_drc $reports/5_route_drc.rpt -verbose 1
check_antennas -report_file $reports/5_route_antenna.rpt

# Decap cells first, then fill cells in the gaps they leave.
flow_place_fillers $padded_masters
flow_connect_supplies

# the stage's checks
check_placement -verbose
flow_check_macros
flow_check_supplies
flow_check_buffer_tree scan_en 0.75
flow_check_constraints [flow_path reports/5_route_check_setup.rpt] $asynchronous_inputs
flow_save 5_route
write_verilog [flow_path 5_route.v]

# reports on extracted wires, after the database is written
flow_extract [flow_env RC_RULES] [flow_path 5_route.spef] $flow_corners
flow_report_timing $reports/5_route $flow_corners
flow_report_clocks $reports/5_route_clocks.tsv $flow_corners {core_clk axil_clk}
