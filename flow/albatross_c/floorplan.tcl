# albatross compact derivative: floorplan: outline, macros, pins, taps and the scan swap

set flow_corners ss_100C_1v60
source flow/albatross/setup.tcl

flow_link [flow_env SYNTH_NETLIST] $design_top
read_sdc [flow_env FLOW_SDC]

# the outline fixed at the RTL freeze
source flow/albatross_c/outline.tcl
initialize_floorplan -die_area $die_area -core_area $core_area -site unithd
flow_make_tracks [flow_env KIT_TRACKS]
lassign $core_area core_x0 core_y0 core_x1 core_y1

# Macro columns from west to east, north macro first. The pixel store and
# magnitude buffer form the dual-port cluster, with the tile writer and the
# resampler in its centre channel; the reference phases stand next to it, and
# the transpose buffer at the east end beside the FFT.
set macro_columns {
    {u_mem_pix0 u_mem_mag0}
    {u_mem_pix1 u_mem_mag1}
    {u_mem_ref0 u_mem_ref1}
    {u_mem_tb0 u_mem_tb2}
    {u_mem_tb1 u_mem_tb3}
}

# band for the register block next to its pins on the west edge
set register_band 200.0

# Gap between macros in a row, for the left-edge port 0 pins, taps and the
# vertical buses; narrower channels between SRAMs overflowed at global route.
set macro_gap 60.0

# Dual-port macros keep a channel to the core edge for their port 1 pins and
# capture registers, a whole number of edge-grid steps close to 50 um.
set dual_port_channel [expr {round(50.0 / $macro_edge_grid) * $macro_edge_grid}]

set sram_master [[lindex [flow_macros] 0] getMaster]
set macro_width [flow_microns [$sram_master getWidth]]
set macro_height [flow_microns [$sram_master getHeight]]

# West columns from the register band eastwards, east columns flush with the
# east core edge; every x on the site grid.
set west_columns 3
set east_columns 2
for {set column 0} {$column < [llength $macro_columns]} {incr column} {
    if {$column < $west_columns} {
        set x [expr {$core_x0 + $register_band + $column * ($macro_width + $macro_gap)}]
    } else {
        set from_east [expr {[llength $macro_columns] - $column}]
        set x [expr {$core_x1 - $from_east * $macro_width - ($from_east - 1) * $macro_gap}]
    }
    set x [expr {$core_x0 + floor(($x - $core_x0) / 0.46) * 0.46}]
    lassign [lindex $macro_columns $column] north_name south_name

    # Port 0 pins lie on the macro's bottom and left edges, so the north
    # macro stands upright and the south one is mirrored, and port 0 faces
    # the centre channel in both rows.
    set north [flow_find_inst $north_name/u_macro]
    set south [flow_find_inst $south_name/u_macro]
    set north_top $core_y1
    if {[flow_macro_dual_port $north]} {
        set north_top [expr {$core_y1 - $dual_port_channel}]
    }
    set south_bottom $core_y0
    if {[flow_macro_dual_port $south]} {
        set south_bottom [expr {$core_y0 + $dual_port_channel}]
    }
    flow_place_macro $north $x [expr {$north_top - $macro_height}] R0
    flow_place_macro $south $x $south_bottom MX
}

# Rows end 4 um from each macro's sides and one row above and below it, so
# pins stay reachable and capture registers and pin drivers sit next to them.
set macro_halo_x 4.0
set macro_halo_y 2.72
tapcell -distance $tap_distance -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 \
    -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y -row_min_width 14.0

# pins
# The pins stand where release 1.1 placed them and release 1.2 kept them:
# the tile input on the north edge above the pixel store, the result output
# on the south edge under the CORDIC and correlator, the clocks near the
# middle of the west edge and the rest of the west edge for AXI4-Lite,
# resets and scan. The table is written from release 1.2's abstract.
source flow/albatross/pins.tcl

# scan flops in place of plain ones
flow_scan_swap

flow_connect_supplies

flow_check_macros
flow_check_supplies
report_design_area
flow_save 1_floorplan
