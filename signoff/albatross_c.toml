# Albatross-FMR release 4.0, the compact derivative at the 75 MHz grade.
# Its locked limits hold the grade's timing, ports, IR and cells, the
# throughput, the derivative's die area and release 3.0's power goals.
include = ["signoff/albatross_c.limits.toml", "signoff/albatross_c_common.toml"]
name = "albatross-c"
design = "build/albatross_m1/design.json"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "13.333" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
