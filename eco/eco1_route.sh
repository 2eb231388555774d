#!/usr/bin/env bash
# ==================================================================
#  eco1_route.sh  Route and repair rounds of the ECO
# ==================================================================

set -u
build=$BUILD_DIR
logs=$build/logs
mkdir -p "$logs"

fail() {
  echo "ECO1 FAIL $*"
  exit 1
}

# Detailed route of a checkpoint whose changed nets have no wires, then
# its extraction and checks (eco/eco1_droute.tcl)
# A stop on DRT-1231 names a pin without access point: its cell's nets
# lose their wires too, and the route runs again from its input.
route() {
  local input=$1 output=$2 attempt log
  rm -f "$build/${output}_access_pins.txt"
  for attempt in $(seq "$ECO1_ROUTE_TRIES"); do
    log=$logs/${output}_$attempt.log
    if CORNERS=ss ECO_INPUT=$input ECO_OUTPUT=$output \
        $RUN_OPENROAD -log "$log" eco/eco1_droute.tcl > /dev/null; then
      grep -E "^$output " "$build/reports/eco1.txt" | tail -4
      return 0
    fi
    grep -q 'DRT-1231' "$log" || { tail -20 "$log"; fail "route $output"; }
    grep -o 'DRT-1231\] Pin [^ ]*' "$log" | awk '{ print $3 }' >> "$build/${output}_access_pins.txt"
    echo "ECO1 route $output attempt $attempt stopped on DRT-1231: $(tail -1 "$build/${output}_access_pins.txt")"
  done
  fail "route $output stopped $ECO1_ROUTE_TRIES times"
}

route eco1_edit eco1_route_1
latest=eco1_route_1

# ------------------------------------------------------------------
#  Repair rounds
# ------------------------------------------------------------------

# Setup at SS, then hold one corner and mode a session, on the
# extraction of the last route. A round that changes nothing ends.
for round in $(seq "$ECO1_ROUNDS"); do
  rm -f "$build/eco1_round_nets.txt" "$build/eco1_round_cells.txt"
  touch "$build/eco1_round_nets.txt" "$build/eco1_round_cells.txt"
  input=$latest
  for session in setup:ss:func $(for hold in $ECO1_HOLD_SESSIONS; do echo "hold:$hold"; done); do
    IFS=: read -r check corner mode <<< "$session"
    output=eco1_${check}_${corner}_${mode}_$round
    CORNERS=$corner ECO_CHECK=$check ECO_MODE=$mode ECO_INPUT=$input ECO_OUTPUT=$output \
      ECO_SPEF=$latest.spef \
      $RUN_OPENROAD -log "$logs/$output.log" eco/eco1_repair.tcl > /dev/null \
      || { tail -20 "$logs/$output.log"; fail "repair $output"; }
    input=$output
  done
  sort -u "$build/eco1_round_nets.txt" -o "$build/eco1_round_nets.txt"
  changed=$(wc -l < "$build/eco1_round_nets.txt")
  echo "ECO1 round $round: $changed nets changed by repair"
  if [ "$changed" -eq 0 ]; then
    break
  fi
  route "$input" eco1_route_$((round + 1))
  latest=eco1_route_$((round + 1))
done

# Held cells on release paths below the margin, or driving a net over
# the slew limit, take their SLVT twins (eco/eco1_vt.tcl)
CORNERS=ss ECO_INPUT=$latest ECO_SPEF=$latest.spef ECO_OUTPUT=eco1_vt ECO_VT_MARGIN=$ECO1_VT_MARGIN \
  $RUN_OPENROAD -log "$logs/eco1_vt.log" eco/eco1_vt.tcl > /dev/null \
  || { tail -20 "$logs/eco1_vt.log"; fail "threshold-voltage swaps"; }
grep -E "^eco1_vt" "$build/reports/eco1.txt" | tail -3

# The release's final stage (fill, supply connection, netlist) reads
# eco.odb from the build folder
cp "$build/eco1_vt.odb" "$build/eco.odb"
echo "ECO1 routed: $latest, then eco1_vt"
