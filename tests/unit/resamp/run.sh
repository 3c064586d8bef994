#!/bin/sh
# Usage: run.sh [W] [BUILD_DIR]   resampler unit test at one word width
set -e
width=${1:-16}
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${2:-$root/build/unit_resamp}/resamp_w$width
mkdir -p "$build"

python3 "$root/tests/unit/resamp/gen_vectors.py" --width "$width" --out "$build/vectors"

verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-WIDTH -Wno-UNUSED \
  --top-module albatross_resamp_tb -GW="$width" -Mdir "$build/obj" \
  "$root/rtl/albatross_mul.sv" "$root/rtl/albatross_sine_table.sv" \
  "$root/rtl/albatross_resamp_radius.sv" "$root/rtl/albatross_resamp_coord.sv" \
  "$root/rtl/albatross_resamp_interp.sv" "$root/rtl/albatross_resamp.sv" \
  "$root/tests/unit/resamp/albatross_resamp_tb.sv"

"$build/obj/Valbatross_resamp_tb" +vectors="$build/vectors" +verilator+error+limit+1000
