#!/usr/bin/env bash
# ==================================================================
#  scan_shift.sh  Shift test of every scan chain in the netlist
# ==================================================================
#
# Usage: tests/scan_shift.sh [NETLIST [CHAINS]]
# Defaults are the stitched netlist and chain order of build/flow.

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

netlist=${1:-build/flow/scan.v}
chains=${2:-build/flow/scan_chains.txt}
build=$root/build/tb/scan_shift
mkdir -p "$build"

for file in "$netlist" "$chains"; do
  if [ ! -s "$file" ]; then
    echo "SCAN FAIL missing $file"
    exit 1
  fi
done

# ------------------------------------------------------------------
#  Chains
# ------------------------------------------------------------------

# Every scan flop of the netlist must sit in a listed chain.
lengths=$(awk '$1 == "chain" {printf "+length%d=%d ", $2, $4}' "$chains")
listed=$(awk '$1 == "chain" {sum += $4} END {print sum + 0}' "$chains")
flops=$(grep -cE '^ *SDF[A-Za-z0-9_]+ ' "$netlist")
if [ "$flops" -ne "$listed" ]; then
  echo "SCAN FAIL $flops scan flops in the netlist, $listed in the chains"
  exit 1
fi

# ------------------------------------------------------------------
#  Build
# ------------------------------------------------------------------

start=$(date +%s)
tests/cell_models.sh "$netlist" "$build/models" || { echo "SCAN FAIL cell models"; exit 1; }

rm -rf "$build/obj"
timeout 1800 verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
  -Wno-MULTIDRIVEN -Wno-UNOPTFLAT --timescale 1ns/1ps --top-module scan_shift_tb \
  -Mdir "$build/obj" -o scan_shift_tb \
  "$build/models/cells.v" tb/macros/*.v "$netlist" tests/scan_shift_tb.sv \
  > "$build/build.log" 2>&1
if [ $? -ne 0 ] || [ ! -x "$build/obj/scan_shift_tb" ]; then
  grep -E "%Error" "$build/build.log" | head -20
  echo "SCAN FAIL build (see $build/build.log)"
  exit 1
fi
built=$(date +%s)

# ------------------------------------------------------------------
#  Run
# ------------------------------------------------------------------

timeout 600 "$build/obj/scan_shift_tb" $lengths +seed=7 > "$build/run.log" 2>&1
code=$?
finished=$(date +%s)

# Domain of each chain beside the simulator's verdict
awk 'NR == FNR { if ($1 == "chain") domain[$2] = $3; next }
     $1 == "SCAN" && $2 == "chain" { printf "%s  %s\n", $0, domain[$3]; next }
     $1 == "SCAN" { print }' "$chains" "$build/run.log"
echo "build $((built - start)) s, run $((finished - built)) s"

if [ $code -ne 0 ] || ! grep -q "^SCAN PASS" "$build/run.log" || grep -q "FAIL" "$build/run.log"; then
  exit 1
fi
exit 0
