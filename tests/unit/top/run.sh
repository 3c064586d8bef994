#!/bin/sh
# Usage: run.sh [W] [BUILD_DIR]   top-level smoke test: three pairs against the reference model
set -e
width=${1:-16}
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${2:-$root/build/integ}/smoke_w$width
mkdir -p "$build"
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v

python3 "$root/tests/unit/top/gen_smoke.py" --width "$width" --out "$build"

files=$(python3 -c "import json; print(' '.join('$root/' + f for f in json.load(open('$root/design.json'))['files']))")

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD --timescale 1ns/1ps \
  -DFUNCTIONAL -DUNIT_DELAY= --top-module albatross_top_smoke_tb -GW="$width" -Mdir "$build/obj" \
  $EXTRA_FILES $files "$sram" -v "$cells/primitives.v" -v "$cells/sky130_fd_sc_hd.v" \
  "$root/tests/unit/top/albatross_top_smoke_tb.sv" > "$build/build.log" 2>&1 || { tail -40 "$build/build.log"; exit 1; }

"$build/obj/Valbatross_top_smoke_tb" +data="$build" +checks | grep -v " Reading \| Writing " | tee "$build/run.log"
grep -q "^SMOKE PASS" "$build/run.log"

# a reference replaced while its pair waits for the live tile, records only
python3 "$root/tests/unit/top/gen_smoke.py" --width "$width" --replaced --out "$build/replaced" > /dev/null
"$build/obj/Valbatross_top_smoke_tb" +data="$build/replaced" | grep -v " Reading \| Writing " > "$build/replaced.log"
grep "^SMOKE" "$build/replaced.log" | sed "s/^/replaced reference: /"
grep -q "^SMOKE PASS" "$build/replaced.log"

# case sets, records only
for set in $CASES; do
  "$build/obj/Valbatross_top_smoke_tb" +data="$root/tests/cases/$set" | grep -v " Reading \| Writing " > "$build/case_$set.log"
  grep "^SMOKE" "$build/case_$set.log" | sed "s/^/$set: /"
  grep -q "^SMOKE PASS" "$build/case_$set.log"
done
