#!/usr/bin/env bash
# ==================================================================
#  bench.sh  Build and run every hacc testbench run
# ==================================================================
#
# Usage: tests/bench.sh [run-filter]   (from anywhere; works in the project root)

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

build=$root/build/tb/bench
mkdir -p "$build"

# ------------------------------------------------------------------
#  Runs
# ------------------------------------------------------------------

# the runs are those of design.json, so the two lists cannot differ
mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
if [ ${#runs[@]} -eq 0 ]; then
  echo "no bench runs found in design.json"
  exit 1
fi

# ------------------------------------------------------------------
#  Build
# ------------------------------------------------------------------

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
  --timescale 1ns/1ps --top-module hacc_tb -Mdir "$build/obj" -o hacc_tb \
  rtl/*.sv tb/macros/*.v tb/models/asap7_cells.v tb/hacc_tb_pkg.sv tb/hacc_tb.sv \
  > "$build/build.log" 2>&1
if [ $? -ne 0 ]; then
  grep -E "%Error" "$build/build.log" | head -20
  echo "bench build FAILED (see $build/build.log)"
  exit 1
fi

# ------------------------------------------------------------------
#  Run
# ------------------------------------------------------------------

status=0
total_start=$(date +%s.%N)
for args in "${runs[@]}"; do
  if [ $# -gt 0 ] && [[ "$args" != *"$1"* ]]; then continue; fi
  name=$(echo "$args" | sed 's/^+//; s/ +/,/g')
  log="$build/${name//[=,]/_}.log"
  start=$(date +%s.%N)
  timeout 300 "$build/obj/hacc_tb" $args +period_ns=0.941 > "$log" 2>&1
  code=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log" && [ $code -eq 0 ]; then
    verdict=PASS
  else
    verdict=FAIL
    status=1
  fi
  figures=$(grep -E "^FIGURE" "$log" | tr '\n' ' ')
  printf "%-28s %s %6.1f s  %s\n" "$name" "$verdict" "$seconds" "$figures"
done
printf "total %.1f s\n" "$(echo "$(date +%s.%N) - $total_start" | bc)"
exit $status
