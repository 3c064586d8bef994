#!/bin/sh
# Usage: run.sh [BUILD_DIR]   ID register through the revision ties, and through copies with one tie moved (RTL=folder takes the register block from there)
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${1:-$root/build/unit_revision}
rtl=${RTL:-$root/rtl}
here=$root/tests/unit/revision
cells=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
base_id=464d5201
mkdir -p "$build"

# one register block built and its ID read: name, RTL folder, expected ID
read_id() {
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD --timescale 1ns/1ps \
    -DFUNCTIONAL -DUNIT_DELAY= --top-module albatross_revision_tb -Mdir "$build/$1/obj" \
    -v "$cells/primitives.v" -v "$cells/sky130_fd_sc_hd.v" \
    "$2/albatross_regs_core.sv" "$2/albatross_regs.sv" "$here/albatross_revision_tb.sv" \
    > "$build/$1/build.log" 2>&1 || { tail -40 "$build/$1/build.log"; exit 1; }
  "$build/$1/obj/Valbatross_revision_tb" +id="$3" > "$build/$1/run.log" 2>&1 || true
  value=$(sed -n 's/^ID read 0x\([0-9a-f]*\).*/\1/p' "$build/$1/run.log")
  if [ -z "$value" ]; then
    tail -5 "$build/$1/run.log"
    echo "FAIL revision: $1 gave no ID"
    exit 1
  fi
  if [ "$1" != base ] && [ "$value" = "$base_id" ]; then
    echo "FAIL revision: $1 still reads the base ID 0x$value"
    exit 1
  fi
  if ! grep -q "^PASS revision" "$build/$1/run.log"; then
    echo "FAIL revision: $1 reads 0x$value, expected 0x$3"
    exit 1
  fi
  echo "$1: ID 0x$value"
}

# a copy of the register block with one tie's net on the other output: tie, ID
moved() {
  mkdir -p "$build/$1"
  cp "$rtl/albatross_regs_core.sv" "$build/$1/"
  python3 "$here/move_tie.py" "$rtl/albatross_regs.sv" "$build/$1/albatross_regs.sv" "$1"
  read_id "$1" "$build/$1" "$2"
}

mkdir -p "$build/base"
read_id base "$rtl" "$base_id"
moved u_rev_0 464d5200
moved u_rev_3 464d5209
echo "PASS revision: base 0x$base_id, u_rev_0 from LO 0x464d5200, u_rev_3 from HI 0x464d5209"
