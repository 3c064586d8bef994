# Albatross-FMR release 4.0, the compact derivative at the 90 MHz grade, of
# the same layout. Its locked limits hold the grade's timing, ports, IR and
# cells, the throughput, the derivative's die area and release 3.0's power
# goals at 90 MHz.
include = ["signoff/albatross_90_c.limits.toml", "signoff/albatross_c_common.toml"]
name = "albatross-90-c"
design = "build/albatross_m1/design_90.json"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "11.111" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
