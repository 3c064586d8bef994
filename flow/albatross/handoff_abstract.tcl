# albatross hand-off: abstract, netlists and the met5 straps of the routed layout

set flow_corners ss_100C_1v60
source flow/albatross/setup.tcl
flow_load final

write_abstract_lef -bloat_occupied_layers [flow_env HANDOFF_RAW_LEF]
write_verilog [flow_env HANDOFF_NETLIST]
write_verilog -include_pwr_gnd [flow_env HANDOFF_POWER_NETLIST]

# The abstract blocks met5 over the whole die; the straps, in database
# units, let the chip route met5 between them.
set handle [open [flow_env HANDOFF_STRAPS] w]
foreach name {VPWR VGND} {
    foreach swire [[[ord::get_db_block] findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "met5"} continue
            puts $handle [join [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]] "\t"]
        }
    }
}
close $handle
