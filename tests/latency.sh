#!/usr/bin/env bash
# ==================================================================
#  latency.sh  Hit-to-bank-write latency run of hacc
# ==================================================================

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

build=$root/build/tb/latency
mkdir -p "$build"

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
  --timescale 1ns/1ps --top-module hacc_latency_tb -Mdir "$build/obj" -o hacc_latency_tb \
  rtl/*.sv tb/macros/*.v tb/models/asap7_cells.v tb/hacc_tb_pkg.sv tb/hacc_latency_tb.sv \
  > "$build/build.log" 2>&1 || { grep -E "%Error" "$build/build.log" | head -20; echo "LATENCY FAIL build"; exit 1; }

timeout 120 "$build/obj/hacc_latency_tb" +period_ns=0.941 > "$build/run.log" 2>&1
code=$?
grep -E "^LATENCY" "$build/run.log"
if [ $code -ne 0 ] || ! grep -q "^LATENCY PASS" "$build/run.log"; then
  exit 1
fi
exit 0
