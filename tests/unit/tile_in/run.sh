#!/bin/sh
# Usage: run.sh [BUILD_DIR]   tile writer unit test, five seeds (RTL=folder takes the writer from there)
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${1:-$root/build/unit_tile_in}
rtl=${RTL:-$root/rtl}
: "${VERILATE:?the simulator command, which tools/tools.mk exports}"
mkdir -p "$build"

$VERILATE --binary --timing -j 1 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD --timescale 1ns/1ps \
  --top-module albatross_tile_in_tb -Mdir "$build/obj" \
  "$rtl/albatross_tile_in.sv" "$root/tests/unit/tile_in/albatross_tile_in_tb.sv" \
  > "$build/build.log" 2>&1 || { tail -40 "$build/build.log"; exit 1; }

for seed in 1 2 3 4 5; do
  "$build/obj/Valbatross_tile_in_tb" +seed=$seed > "$build/seed_$seed.log" 2>&1 \
    || { grep -v " Reading \| Writing " "$build/seed_$seed.log" | tail -24; exit 1; }
  grep "^PASS" "$build/seed_$seed.log"
done
