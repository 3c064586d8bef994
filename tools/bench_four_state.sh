#!/bin/bash
# Runs one testbench run in Poppy, four-state, with the design's flops and
# memories from a random start (seed N): tools/bench_four_state.sh N +test=reset_min
# NETLIST=FILE runs that synthesized netlist in place of the RTL, and
# DESIGN_JSON=FILE takes the design from FILE (design.json by default).
set -euo pipefail
seed=${1:?seed}
shift
dir=${BENCH_DIR:-build/bench}
mkdir -p "$dir"
files=$dir/four_state.f
design=${DESIGN_JSON:-design.json}
kit=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref
python3 - "$kit" "${NETLIST:-}" "$design" > "$files" <<'PY'
import json
import sys
kit, netlist, design_json = sys.argv[1:4]
design = json.load(open(design_json))
sources = [netlist] if netlist else design["files"]
print(f"{kit}/sky130_fd_sc_hd/verilog/primitives.v")
print(f"{kit}/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v")
print(f"{kit}/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v")
print("\n".join(sources + design["bench"]["files"]))
PY
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design")
poppy sim -DFUNCTIONAL -DUNIT_DELAY= -f "$files" --top albatross_tb \
  --two-state=random:"$seed" --two-state-module albatross \
  --threads 2 --build-threads 2 "$@" +period_ns="$period"
