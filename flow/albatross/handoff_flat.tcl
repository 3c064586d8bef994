# albatross hand-off, flat at one corner in sign-off's timer: a netlist,
# parasitics and constraints as the chip reads them, with the port paths
# that the read-back compares

source flow/lib/flow.tcl
source flow/albatross/handoff_slack.tcl
set corner [flow_env HANDOFF_CORNER]

# The timer links a netlist only against a technology.
read_lef [flow_env TECH_LEF]
read_lef [flow_env CELL_LEF]
read_lef [flow_env MACRO_LEF]
read_liberty [flow_env LIB_$corner]
read_liberty [flow_env MACRO_LIB]
read_verilog [flow_env HANDOFF_NETLIST]
link_design albatross
read_spef [flow_env HANDOFF_SPEF]
report_parasitic_annotation

# Sign-off's copy of its constraints gives loads in fF, and names no unit.
if {[info exists ::env(HANDOFF_SDC_UNITS)]} {
    set_cmd_units {*}$::env(HANDOFF_SDC_UNITS)
}
read_sdc [flow_env HANDOFF_SDC]
set_cmd_units -time ns -capacitance pF

handoff_port_paths [flow_env HANDOFF_PATHS] $corner
