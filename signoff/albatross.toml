# Albatross-FMR, flat block on sky130hd, 75 MHz grade
include = ["signoff/albatross.limits.toml", "signoff/albatross_common.toml"]
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "13.333" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The RTL with the resampler's clock gate left on its plain enable: the
# bench's reset_min run from start 14 and the four-state run from seed 25
# both fail on it.
[[fault]]
name = "gate_reset_dropped_bench"
patch = "tests/faults/gate_reset_dropped.patch"
fails = "bench"

[[fault]]
name = "gate_reset_dropped_four_state"
patch = "tests/faults/gate_reset_dropped.patch"
command = "BENCH_DIR=build/checks/faults/gate_reset_four_state tools/bench_four_state.sh 25 +test=reset_min"
says = "BENCH FAIL reset_min: record 0"

# One macro gate opened from the request, a cycle before its chip select:
# reference phases are read and written a cycle early and the sustained
# run's records differ.
[[fault]]
name = "macro_gate_early"
patch = "tests/faults/macro_gate_early.patch"
fails = "bench"

# release 2.0's own goals, set in the plan before the first layout
[[goal]]
figure = "power_mw"
max = 100

[[goal]]
figure = "macro_power_mw"
max = 66
