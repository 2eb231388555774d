#!/usr/bin/env bash
# ==================================================================
#  latency.sh  Hit latency and slot close delay of hacc
# ==================================================================
#
# Usage: tests/latency.sh [NETLIST]
# Without a netlist the RTL is run. LATENCY_MAX and CLOSE_DELAY
# override the limits.

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

netlist=${1:-}
plusargs=(+period_ns=0.941 +latency_max=${LATENCY_MAX:-18} +close_delay=${CLOSE_DELAY:-40})

fail() {
  echo "LATENCY FAIL $*"
  exit 1
}

# ------------------------------------------------------------------
#  RTL build
# ------------------------------------------------------------------

if [ -z "$netlist" ]; then
  design=RTL
  build=$root/build/tb/latency
  mkdir -p "$build"
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
    --timescale 1ns/1ps --top-module hacc_latency_tb -Mdir "$build/obj" -o hacc_latency_tb \
    rtl/*.sv tb/macros/*.v tb/models/asap7_cells.v tb/hacc_tb_pkg.sv tb/hacc_latency_tb.sv \
    > "$build/build.log" 2>&1 || { grep -E "%Error" "$build/build.log" | head -20; fail "$design build"; }
  run_seconds=120
fi

# ------------------------------------------------------------------
#  Netlist build
# ------------------------------------------------------------------

# Cell functions from Liberty and no delays, as in the scan shift test.
# The bench reads the bank macros and the ring state flip-flops by
# their instance names, which are looked up here.
if [ -n "$netlist" ]; then
  [ -s "$netlist" ] || fail "no netlist at $netlist"
  design="netlist $netlist (zero delay)"
  build=$root/build/tb/latency_$(basename "$netlist" .v)
  mkdir -p "$build"
  tests/cell_models.sh "$netlist" "$build/models" || fail "cell models"

  python3 - "$netlist" "$build/netlist_probes.svh.new" <<'EOF' || fail "probes of $netlist"
import re, sys
netlist, target = sys.argv[1], sys.argv[2]
banks = {}
ring = {}
instance = None
for line in open(netlist):
    match = re.match(r"\s*fakeregfile_128x64\s+(\\u_bank(\d+)\.u_ram_wrap\.u_ram)\s", line)
    if match:
        banks[int(match.group(2))] = match.group(1)
        continue
    match = re.match(r"\s*\S+\s+(\\u_slot_ctrl\.state\[(\d)\]\[(\d)\]\S*)\s+\(", line)
    if match:
        instance = (int(match.group(2)), int(match.group(3)), match.group(1))
    if instance:
        pin = re.search(r"\.(QN|Q)\(", line)
        if pin:
            ring[instance[:2]] = (instance[2], pin.group(1))
        if ");" in line:
            instance = None
missing = [f"bank {b}" for b in range(16) if b not in banks]
missing += [f"state[{e}][{k}]" for e in range(8) for k in range(3) if (e, k) not in ring]
if missing:
    sys.exit("not in the netlist: " + ", ".join(missing))
with open(target, "w") as out:
    for b in range(16):
        out.write(f"  assign bank_wclk[{b}] = dut.{banks[b]} .wclk;\n")
        out.write(f"  assign bank_wen[{b}]  = dut.{banks[b]} .wen_in;\n")
    for (e, k), (name, pin) in sorted(ring.items()):
        out.write(f"  assign ring_probe[{e}][{k}] = dut.{name} .{pin};\n")
EOF
  mv "$build/netlist_probes.svh.new" "$build/netlist_probes.svh"

  # Built again only when an input's content changes
  sources=("$build/models/cells.v" tb/macros/*.v "$netlist" tb/hacc_tb_pkg.sv tb/hacc_latency_tb.sv)
  sha256sum "${sources[@]}" "$build/netlist_probes.svh" > "$build/build.key.new"
  if [ -x "$build/obj/hacc_latency_tb" ] && cmp -s "$build/build.key.new" "$build/build.key"; then
    rm "$build/build.key.new"
  else
    rm -f "$build/build.key"
    timeout 1800 verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
      -Wno-MULTIDRIVEN -Wno-UNOPTFLAT --timescale 1ns/1ps --top-module hacc_latency_tb \
      +define+GATE_LEVEL -I"$build" -Mdir "$build/obj" -o hacc_latency_tb "${sources[@]}" \
      > "$build/build.log" 2>&1 || { grep -E "%Error" "$build/build.log" | head -20; fail "$design build"; }
    mv "$build/build.key.new" "$build/build.key"
  fi
  run_seconds=900
fi

# ------------------------------------------------------------------
#  Run
# ------------------------------------------------------------------

# Two latency results and two slot closes, each with its verdict
timeout $run_seconds "$build/obj/hacc_latency_tb" "${plusargs[@]}" "+design=$design" > "$build/run.log" 2>&1
code=$?
grep -E "^(LATENCY|CLOSE) " "$build/run.log"
passed=$(grep -cE "^(LATENCY|CLOSE) PASS " "$build/run.log")
if [ $code -ne 0 ] || [ "$passed" -ne 4 ] || grep -qE "^(LATENCY|CLOSE) FAIL " "$build/run.log"; then
  fail "$design: $passed of 4 results passed, exit code $code (see $build/run.log)"
fi
exit 0
