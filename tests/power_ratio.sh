#!/usr/bin/env bash
# ==================================================================
#  power_ratio.sh  Idle over full-load power of the hacc netlist
# ==================================================================
#
# Usage: tests/power_ratio.sh DATABASE [NETLIST]

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

odb=${1:-build/flow/place.odb}
stage=$(basename "$odb" .odb)
work=${POWER_DIR:-build/power}
threads=${THREADS:-4}
export PLATFORM_DIR=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
mkdir -p "$work"

fail() {
  echo "POWER FAIL $*"
  exit 1
}

[ -e "$odb" ] || fail "no database at $odb"

# ------------------------------------------------------------------
#  Corner
# ------------------------------------------------------------------

# The corner is sign-off's power corner: the one that the configuration's
# [power] section names, else the typical one (TT on this kit).
corner=${POWER_CORNER:-tt}
config=${SIGNOFF_CONFIG:-signoff/hacc.toml}
signoff_corner=$(python3 - "$config" <<'EOF'
import sys, tomllib
files = [sys.argv[1]]
corner = "tt"
while files:
    with open(files.pop(0), "rb") as source:
        data = tomllib.load(source)
    include = data.get("include", [])
    files += [include] if isinstance(include, str) else include
    corner = data.get("power", {}).get("corner", corner)
print(corner.lower())
EOF
) || fail "power corner of $config not read"
[ "$signoff_corner" = "$corner" ] || fail "corner $corner is not the sign-off power corner $signoff_corner"

# ------------------------------------------------------------------
#  Netlist and cell models
# ------------------------------------------------------------------

# Without a netlist of the flow's, one is written from the database.
netlist=${2:-}
if [ -z "$netlist" ]; then
  netlist=$work/$stage.v
  if [ ! -s "$netlist" ] || [ "$netlist" -ot "$odb" ]; then
    echo "read_db $odb; write_verilog $netlist.new" > "$work/write_netlist.tcl"
    openroad -exit -no_init -no_splash -threads 1 "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 \
      && mv "$netlist.new" "$netlist" || fail "netlist not written from $odb"
  fi
fi
[ -s "$netlist" ] || fail "no netlist at $netlist"

models=$work/cells_$stage
tests/cell_models.sh "$netlist" "$models" || fail "cell models"

# ------------------------------------------------------------------
#  Bench build
# ------------------------------------------------------------------

# Built again only when an input's content changes: the netlist takes
# several minutes to compile.
sim=$work/sim_$stage
mkdir -p "$sim"
sources=("$models/cells.v" tb/macros/*.v "$netlist" tb/hacc_tb_pkg.sv tests/hacc_power_tb.sv)
sha256sum "${sources[@]}" > "$sim/build.key.new"
if [ -x "$sim/obj/hacc_power_tb" ] && cmp -s "$sim/build.key.new" "$sim/build.key"; then
  rm "$sim/build.key.new"
else
  rm -f "$sim/build.key"
  verilator --binary --timing -j "$threads" --threads 1 -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
    --trace-saif --trace-underscore --timescale 1ns/1ps --top-module hacc_power_tb \
    -Mdir "$sim/obj" -o hacc_power_tb "${sources[@]}" > "$sim/build.log" 2>&1 \
    || { grep -E "%Error" "$sim/build.log" | head -20; fail "bench build (see $sim/build.log)"; }
  mv "$sim/build.key.new" "$sim/build.key"
fi

# ------------------------------------------------------------------
#  Activities
# ------------------------------------------------------------------

# Both runs at once, one thread each
pids=()
for activity in workload idle; do
  rm -f "$work/$activity.saif"
  timeout 3600 "$sim/obj/hacc_power_tb" +activity=$activity +saif="$work/$activity.saif.raw" \
    +period_ns=0.941 > "$work/$activity.log" 2>&1 &
  pids+=($!)
done
status=0
for pid in "${pids[@]}"; do
  wait "$pid" || status=1
done
for activity in workload idle; do
  grep -E "^FIGURE" "$work/$activity.log" | sed "s/^FIGURE /FIGURE ${activity}_/"
  grep -q "^POWER PASS $activity" "$work/$activity.log" || { tail -5 "$work/$activity.log"; status=1; }
done
[ $status -eq 0 ] || fail "activity run (see $work/*.log)"

# The trace writer counts the time before the window as state 0 and
# gives the whole run as the duration. Both are set to the window, and
# the package's scope, which read_saif can't take, is cut off.
for activity in workload idle; do
  start=$(sed -n 's/^FIGURE window_start_ps //p' "$work/$activity.log")
  end=$(sed -n 's/^FIGURE window_end_ps //p' "$work/$activity.log")
  python3 - "$work/$activity.saif.raw" "$work/$activity.saif" "$start" "$end" <<'EOF' || fail "SAIF window of $activity"
import re, sys
source, target, start, end = sys.argv[1], sys.argv[2], int(sys.argv[3]), int(sys.argv[4])
text = open(source).read()
scale = re.search(r"\(TIMESCALE\s+(\d+)\s*(\w+)\)", text)
if not scale or scale.group(1) != "1" or scale.group(2) != "ps":
    sys.exit("unexpected TIMESCALE")
duration = int(re.search(r"\(DURATION\s+(\d+)\)", text).group(1))
if abs(duration - end) > 1000:
    sys.exit(f"DURATION {duration} ps is not the window end {end} ps")
# keep the bench's own scope: read_saif stops at a second top instance
tops = [m.start() for m in re.finditer(r"^ \(INSTANCE ", text, re.M)]
if len(tops) > 1:
    text = text[:tops[1]] + ")\n"
text = re.sub(r"\(DURATION\s+\d+\)", f"(DURATION {end - start})", text, count=1)
text = re.sub(r"\(T0 (\d+)\)", lambda m: f"(T0 {max(0, int(m.group(1)) - start)})", text)
open(target, "w").write(text)
EOF
done

# ------------------------------------------------------------------
#  Power
# ------------------------------------------------------------------

log=$work/power_$stage.log
OWN_ODB=$odb POWER_DIR=$work POWER_SCOPE=hacc_power_tb/dut \
POWER_RATIO_MAX=${POWER_RATIO_MAX:-0.15} POWER_ANNOTATED_MIN=${POWER_ANNOTATED_MIN:-95} \
CORNERS=$corner BUILD_DIR=$work THREADS=$threads SDC=${SDC:-constraints/func.sdc} \
  openroad -exit -no_init -no_splash -threads "$threads" flow/power_ratio.tcl > "$log" 2>&1
code=$?
grep -E "^(FIGURE|POWER|activity|workload|idle) " "$log"
if [ $code -ne 0 ] || ! grep -q "^POWER PASS" "$log"; then
  grep -q "^POWER FAIL" "$log" || echo "POWER FAIL power session (see $log)"
  exit 1
fi
exit 0
