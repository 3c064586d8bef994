# albatross hand-off read-back at one corner: a top places the abstract and
# times the block's ports from its timing model

source flow/lib/flow.tcl
source flow/albatross/handoff_slack.tcl
set corner [flow_env HANDOFF_CORNER]

read_lef [flow_env TECH_LEF]
read_lef [flow_env CELL_LEF]
read_lef [flow_env HANDOFF_LEF]
read_liberty [flow_env LIB_$corner]
read_liberty [flow_env HANDOFF_MODEL_$corner]
read_verilog [flow_env HANDOFF_TOP]
link_design albatross_top

# The block sits 20 um inside the top's die.
set margin 20.0
set master [[ord::get_db] findMaster albatross]
set width [expr {[$master getWidth] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set height [expr {[$master getHeight] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set die_x [expr {$width + 2 * $margin}]
set die_y [expr {$height + 2 * $margin}]
initialize_floorplan -die_area [list 0 0 $die_x $die_y] -core_area [list 10 10 [expr {$die_x - 10}] [expr {$die_y - 10}]] \
    -site unithd
place_macro -macro_name u_block -location [list $margin $margin] -orientation R0 -exact
set box [[[ord::get_db_block] findInst u_block] getBBox]
puts [format "readback: block placed at (%.2f %.2f) to (%.2f %.2f) um" [flow_microns [$box xMin]] [flow_microns [$box yMin]] \
    [flow_microns [$box xMax]] [flow_microns [$box yMax]]]

read_sdc [flow_env HANDOFF_TOP_SDC]
check_setup -verbose

handoff_port_slack [flow_env HANDOFF_SLACK] $corner
