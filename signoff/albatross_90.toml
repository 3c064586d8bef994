# Albatross-FMR, flat block on sky130hd, 90 MHz grade of the same layout
include = ["signoff/albatross_90.limits.toml", "signoff/albatross_common.toml"]
name = "albatross-90"
design = "design_90.json"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "11.111" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# release 3.0's own goals at 90 MHz: release 2.0's energy a cycle
[[goal]]
figure = "power_mw"
max = 120

[[goal]]
figure = "macro_power_mw"
max = 79
