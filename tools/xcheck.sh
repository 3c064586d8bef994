#!/bin/bash
# Four-state reset check on the simulator: tools/xcheck.sh [RTL_LIST] [SEED]
# Without RTL_LIST the design files of design.json are simulated.

rtl_list=${1:-}
seed=${2:-1}
out=${XCHECK_BUILD:-build/checks/xcheck}
POPPY=${POPPY:-poppy}
mkdir -p "$out"

if [ -z "$rtl_list" ]; then
  rtl_list=$out/rtl.f
  python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' > "$rtl_list" || exit 1
fi
if [ ! -s "$rtl_list" ]; then
  echo "FAIL four-state reset: file list $rtl_list is missing or empty"
  exit 1
fi

# The memory model prints every access, which the log leaves out.
log=$out/xcheck_seed$seed.log
$POPPY sim -f tests/xcheck/albatross_xcheck.f -f "$rtl_list" --top albatross_xcheck_tb \
  --seed "$seed" --timescale 1ns/1ps 2>&1 | grep -v -e " Reading " -e " Writing " > "$log"
status=${PIPESTATUS[0]}

grep -i -E "^error|record |checked|XCHECK" "$log" | head -30
if [ "$status" -ne 0 ] || ! grep -q "^XCHECK PASS$" "$log" || grep -q "^XCHECK FAIL" "$log"; then
  echo "FAIL four-state reset: simulator exit $status, log $log"
  exit 1
fi
echo "PASS four-state reset: $(grep 'core cycles checked' "$log"), seed $seed"
