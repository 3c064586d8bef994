# albatross hand-off: the constraints of one mode, written back with every
# port budget resolved on the routed and extracted layout

set flow_corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
source flow/albatross/setup.tcl
flow_load final
puts "handoff: cell libraries [lsort [lmap library [get_libs sky130_fd_sc_hd__*] {get_name $library}]]"
foreach corner $flow_corners {
    read_spef -corner $corner [flow_env HANDOFF_SPEF_$corner]
}

# With every corner loaded, each budget counts from the register whose clock
# arrival lies nearest the mean at all three.
set ::clock_tree_built 1
read_sdc [flow_env HANDOFF_MODE_SDC]
write_sdc -digits 4 [flow_env HANDOFF_SDC]
