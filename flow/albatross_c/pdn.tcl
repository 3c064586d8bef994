# albatross compact derivative: power grid

set flow_corners ss_100C_1v60
source flow/albatross/setup.tcl
flow_load 1_floorplan
flow_connect_supplies

set_voltage_domain -name Core -power VPWR -ground VGND

# Rails on met1, straps north-south on met4 and east-west on met5. The chip
# joins the met5 straps at the west and east edges alone, so they carry the
# strip's current over up to half its length and are wide and close.
define_pdn_grid -name core -voltage_domains Core -starts_with POWER
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 55.2 -offset 27.6
add_pdn_stripe -grid core -layer met5 -width 3.2 -pitch 54.4 -offset 27.2 -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# The SRAMs' vccd1 and vssd1 run on met4 inside the macro; the met5 straps
# above them drop onto those pins.
define_pdn_grid -macro -name sram -cells sky130_sram_1kbyte_1rw1r_32x256_8 -voltage_domains Core \
    -halo {4.0 2.72} -starts_with POWER
add_pdn_connect -grid sram -layers {met4 met5}

pdngen
check_power_grid -net VPWR
check_power_grid -net VGND
flow_check_supplies
flow_save 2_pdn
