#!/bin/sh
# Usage: run.sh [BUILD_DIR]   SRAM macro clocks against chip selects, wrapper and top level (DESIGN_JSON=file lists the RTL, design.json by default)
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${1:-$root/build/unit_macro_clocks}
design=${DESIGN_JSON:-$root/design.json}
here=$root/tests/unit/macro_clocks
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v
: "${VERILATE:?the simulator command, which tools/tools.mk exports}"
test -f "$design" || { echo "FAIL macro_clocks: no design file $design"; exit 1; }
mkdir -p "$build"

# sources, bench and clock period of the design file, relative to the project root
key() {
  python3 -c "import json, os, sys; d = json.load(open(sys.argv[1])); print($1)" "$design" "$root"
}
files=$(key '" ".join(os.path.join(sys.argv[2], f) for f in d["files"])')
bench_top=$(key 'd["bench"]["top"]')
bench_files=$(key '" ".join(os.path.join(sys.argv[2], f) for f in d["bench"]["files"])')
period=$(key 'd["clocks"][0]["period_ns"]')
for file in $files $bench_files; do
  test -f "$file" || { echo "FAIL macro_clocks: no source $file"; exit 1; }
done

verilate() {
  $VERILATE --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD --timescale 1ns/1ps \
    -DFUNCTIONAL -DUNIT_DELAY= --top-module "$1" -Mdir "$build/$2" \
    $files "$sram" -v "$cells/primitives.v" -v "$cells/sky130_fd_sc_hd.v" "$here/albatross_macro_clock_check.sv" $3 \
    > "$build/$2.log" 2>&1 || { tail -40 "$build/$2.log"; exit 1; }
}

# wrapper alone, then the bench with a checker bound to each macro
verilate albatross_macro_clocks_tb wrapper_obj "$here/albatross_macro_clocks_tb.sv"
verilate "$bench_top" bench_obj "$bench_files $here/albatross_macro_clocks_bind.sv"

start_of() {
  if [ "$1" -eq 0 ]; then
    echo "zeroed start"
  else
    echo "random start $1"
  fi
}

# Every run goes ahead after a failing one, so that each shows its own
# failures, and the test fails at the end.
failed=0

run_failed() {
  grep "^FAIL\|BENCH FAIL" "$2" | head -8
  echo "FAIL macro_clocks: $1, see $2"
  failed=$((failed + 1))
}

# zeroed start, then random starts
for seed in 0 1 2 3; do
  start=
  if [ "$seed" -ne 0 ]; then
    start="+verilator+rand+reset+2 +verilator+seed+$seed"
  fi
  log=$build/wrapper_$seed.log
  "$build/wrapper_obj/Valbatross_macro_clocks_tb" $start +seed=$seed 2>&1 | grep -v " Reading \| Writing " > "$log" \
    || true
  if grep -q "^FAIL" "$log" || ! grep -q "^PASS" "$log"; then
    run_failed "wrapper, $(start_of $seed)" "$log"
  else
    echo "wrapper, $(start_of $seed): $(grep "^PASS" "$log")"
  fi
done

# A run must pass the bench, report all twenty ports and show no mismatch.
# Selects are also summed over the macros: the core reset runs must show some
# right after the core reset, and the AXI4-Lite reset runs some in or after
# it. In reset_min the engine restarts too late for either.
total() {
  grep -o "[0-9][0-9]* $1" "$2" | awk '{ sum += $1 } END { print sum + 0 }'
}

bench_run() {
  seed=$1
  name=$2
  shift 2
  start=
  if [ "$seed" -ne 0 ]; then
    start="+verilator+rand+reset+2 +verilator+seed+$seed"
  fi
  log=$build/$name.$seed.log
  (cd "$root" && "$build/bench_obj/V$bench_top" "$@" $start +period_ns=$period) 2>&1 \
    | grep -v " Reading \| Writing " > "$log" || true
  ports=$(grep -c "^COUNT u_mem_" "$log" || true)
  if grep -q "^FAIL\|BENCH FAIL" "$log" || ! grep -q "^BENCH PASS" "$log" || [ "$ports" -ne 20 ]; then
    run_failed "$* ($(start_of $seed)), $ports of 20 ports reported" "$log"
    return
  fi
  after_reset=$(total "after reset" "$log")
  near_axil=$(total "in or after the AXI4-Lite reset" "$log")
  case $name in
    reset_core|reset_cross)
      if [ "$after_reset" -eq 0 ]; then
        run_failed "$* ($(start_of $seed)), no select right after a core reset" "$log"
        return
      fi ;;
  esac
  case $name in
    reset_axil|reset_cross)
      if [ "$near_axil" -eq 0 ]; then
        run_failed "$* ($(start_of $seed)), no select in or after an AXI4-Lite reset" "$log"
        return
      fi ;;
  esac
  echo "$* ($(start_of $seed)): $(total pulses "$log") pulses, $(total selects "$log") selects," \
    "$after_reset after the core reset, $near_axil in or after the AXI4-Lite reset"
}

bench_run 0 workload +test=workload +macro_clocks_busy
bench_run 1 workload +test=workload +macro_clocks_busy
bench_run 0 stalls +test=stalls +seed=1 +macro_clocks_busy
bench_run 0 reset_core +test=reset_core +seed=3
bench_run 2 reset_core +test=reset_core +seed=3
bench_run 0 reset_axil +test=reset_axil +seed=4
bench_run 3 reset_axil +test=reset_axil +seed=4
bench_run 0 reset_min +test=reset_min
bench_run 5 reset_min +test=reset_min
bench_run 14 reset_min +test=reset_min
bench_run 0 reset_cross +test=reset_cross
bench_run 6 reset_cross +test=reset_cross

if [ "$failed" -ne 0 ]; then
  echo "FAIL macro_clocks: $failed of 16 runs failed"
  exit 1
fi
cp "$build/workload.0.log" "$build/counts.log"
echo "PASS macro_clocks: 4 wrapper runs, 12 bench runs, per-port counts of the workload in $build/counts.log"
