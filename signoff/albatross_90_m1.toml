# Albatross-FMR release 3.1, the fixed layout at the 90 MHz grade
include = ["signoff/albatross_90.limits.toml", "signoff/albatross_m1_common.toml"]
name = "albatross-90-m1"
design = "build/albatross_m1/design_90.json"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "11.111" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# release 3.0's own goals at 90 MHz
[[goal]]
figure = "power_mw"
max = 120

[[goal]]
figure = "macro_power_mw"
max = 79
