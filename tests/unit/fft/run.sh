#!/bin/sh
# Usage: run.sh [W] [BUILD_DIR]   FFT unit test at one word width
set -e
width=${1:-16}
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${2:-$root/build/unit_fft}/fft_w$width
mkdir -p "$build"

python3 "$root/tests/unit/fft/gen_vectors.py" --width "$width" --out "$build/vectors.txt"

verilator --binary --timing -j 2 -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-PROCASSINIT --timescale 1ns/1ps \
  --top-module albatross_fft_tb -GW="$width" -Mdir "$build/obj" \
  "$root/rtl/albatross_mul.sv" "$root/rtl/albatross_fft_bf2i.sv" \
  "$root/rtl/albatross_fft_bf2ii.sv" "$root/rtl/albatross_fft_twiddle.sv" \
  "$root/rtl/albatross_fft_twiddle8.sv" "$root/rtl/albatross_fft.sv" \
  "$root/tests/unit/fft/albatross_fft_tb.sv"

"$build/obj/Valbatross_fft_tb" +vectors="$build/vectors.txt"
