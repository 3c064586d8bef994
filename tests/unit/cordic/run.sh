#!/bin/sh
# Usage: run.sh [W] [BUILD_DIR]   CORDIC unit test at one word width
set -e
width=${1:-16}
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${2:-$root/build/unit_cordic}/cordic_w$width
mkdir -p "$build"

python3 "$root/tests/unit/cordic/gen_vectors.py" --width "$width" --out "$build/vectors.hex"

verilator --binary --timing -j 2 -Wno-fatal -Wno-WIDTH -Wno-UNUSED -Wno-TIMESCALEMOD \
  --top-module albatross_cordic_tb -GW="$width" -Mdir "$build/obj" \
  "$root/rtl/albatross_cordic.sv" "$root/tests/unit/cordic/albatross_cordic_tb.sv"

"$build/obj/Valbatross_cordic_tb" +vectors="$build/vectors.hex"
