#!/bin/sh
# Usage: run.sh [W] [BUILD_DIR]   correlator and sine table unit test at one word width
set -e
width=${1:-16}
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${2:-$root/build/unit_cordic}/corr_w$width
mkdir -p "$build"

python3 "$root/tests/unit/corr/gen_vectors.py" --width "$width" --out "$build"

verilator --binary --timing -j 2 -Wno-fatal -Wno-WIDTH -Wno-UNUSED -Wno-TIMESCALEMOD \
  --top-module albatross_corr_tb -GW="$width" -Mdir "$build/obj" \
  "$root/rtl/albatross_sine_table.sv" "$root/rtl/albatross_phasor.sv" "$root/rtl/albatross_peak.sv" \
  "$root/rtl/albatross_corr.sv" "$root/tests/unit/corr/albatross_corr_tb.sv"

"$build/obj/Valbatross_corr_tb" +vectors="$build"
