# A global route of a finished layout, made afresh with the route stage's
# settings, for its congestion report alone: the same map for release 1.1's
# layout and for the ECO's shows what the ECO changed.

set flow_corners {ss_100C_1v60 ff_n40C_1v95}
source flow/albatross/setup.tcl
read_db [flow_env CONGESTION_ODB]
flow_design_settings
set ::clock_tree_built 1
read_sdc [flow_env FLOW_SDC]
set_routing_layers -signal $signal_layers -clock $clock_layers

set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1

# Wires already routed would count as fixed usage, so they go first.
foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -allow_congestion -congestion_report_file [flow_env CONGESTION_OUT]
