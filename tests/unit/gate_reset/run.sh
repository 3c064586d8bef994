#!/bin/sh
# Usage: run.sh [BUILD_DIR]   unit clock gates at the top level (DESIGN_JSON=file lists the RTL, design.json by default)
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${1:-$root/build/unit_gate_reset}
design=${DESIGN_JSON:-$root/design.json}
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v
: "${VERILATE:?the simulator command, which tools/tools.mk exports}"
test -f "$design" || { echo "FAIL gate_reset: no design file $design"; exit 1; }
mkdir -p "$build"

# sources relative to the project root
files=$(python3 -c "import json, os, sys; print(' '.join(os.path.join(sys.argv[2], f) for f in json.load(open(sys.argv[1]))['files']))" "$design" "$root")
for file in $files; do
  test -f "$file" || { echo "FAIL gate_reset: no source $file"; exit 1; }
done

$VERILATE --binary --timing -j 1 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD --timescale 1ns/1ps \
  -DFUNCTIONAL -DUNIT_DELAY= --top-module albatross_gate_reset_tb -Mdir "$build/obj" \
  $files "$sram" -v "$cells/primitives.v" -v "$cells/sky130_fd_sc_hd.v" \
  "$root/tests/unit/gate_reset/albatross_gate_reset_tb.sv" > "$build/build.log" 2>&1 || { tail -40 "$build/build.log"; exit 1; }

# zeroed start, then random starts
for seed in 0 1 2 3; do
  start=
  if [ "$seed" -ne 0 ]; then
    start="+verilator+rand+reset+2 +verilator+seed+$seed"
  fi
  "$build/obj/Valbatross_gate_reset_tb" $start > "$build/seed_$seed.log" 2>&1 \
    || { grep -v " Reading \| Writing " "$build/seed_$seed.log" | tail -24; exit 1; }
  grep -q "^PASS" "$build/seed_$seed.log" || { echo "FAIL gate_reset: no result in seed_$seed.log"; exit 1; }
  echo "seed $seed: $(grep "^PASS" "$build/seed_$seed.log")"
done
