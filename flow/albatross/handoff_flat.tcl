# albatross hand-off, flat at one corner: the netlist, parasitics and
# constraints as the chip reads them, with the port slack that the
# read-back compares

source flow/lib/flow.tcl
source flow/albatross/handoff_slack.tcl
set corner [flow_env HANDOFF_CORNER]

read_liberty [flow_env LIB_$corner]
read_liberty [flow_env MACRO_LIB]
read_verilog [flow_env HANDOFF_NETLIST]
link_design albatross
read_spef [flow_env HANDOFF_SPEF]
read_sdc [flow_env HANDOFF_SDC]
handoff_port_slack [flow_env HANDOFF_SLACK] $corner
