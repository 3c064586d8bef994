# Albatross-FMR release 3.1, the fixed layout at the 75 MHz grade
include = ["signoff/albatross.limits.toml", "signoff/albatross_m1_common.toml"]
name = "albatross-m1"
design = "build/albatross_m1/design.json"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "13.333" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# release 3.0's own goals at 75 MHz
[[goal]]
figure = "power_mw"
max = 100

[[goal]]
figure = "macro_power_mw"
max = 66
