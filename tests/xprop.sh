#!/usr/bin/env bash
# ==================================================================
#  xprop.sh  Four-state reset check of the hacc netlist
# ==================================================================
#
# Usage: tests/xprop.sh [NETLIST]
# The default is the synthesized netlist. Memories start unknown.

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

netlist=${1:-build/syn/hacc.v}
build=$root/build/tb/xprop
mkdir -p "$build"

if [ ! -s "$netlist" ]; then
  echo "XPROP FAIL missing $netlist"
  exit 1
fi

# ------------------------------------------------------------------
#  Build
# ------------------------------------------------------------------

start=$(date +%s)
tests/cell_models.sh "$netlist" "$build/models" || { echo "XPROP FAIL cell models"; exit 1; }

rm -f "$build/xprop_tb.vvp"
timeout 1200 iverilog -g2012 -o "$build/xprop_tb.vvp" -s xprop_tb \
  "$build/models/cells.v" tb/macros/*.v "$netlist" tests/xprop_tb.sv \
  > "$build/build.log" 2>&1
if [ $? -ne 0 ] || [ ! -s "$build/xprop_tb.vvp" ]; then
  grep -iE "error" "$build/build.log" | head -20
  echo "XPROP FAIL build (see $build/build.log)"
  exit 1
fi
built=$(date +%s)

# ------------------------------------------------------------------
#  Run
# ------------------------------------------------------------------

timeout 1800 vvp -n "$build/xprop_tb.vvp" > "$build/run.log" 2>&1
code=$?
finished=$(date +%s)

grep -E "^XPROP" "$build/run.log"
echo "build $((built - start)) s, run $((finished - built)) s"

if [ $code -ne 0 ] || ! grep -q "^XPROP PASS" "$build/run.log"; then
  exit 1
fi
exit 0
