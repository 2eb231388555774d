#!/usr/bin/env bash
# ==================================================================
#  eco1_route.sh  Held-net route and repair rounds of the ECO
# ==================================================================

set -u
build=$BUILD_DIR
logs=$build/logs
mkdir -p "$logs"

fail() {
  echo "ECO1 FAIL $*"
  exit 1
}

# Route of the listed nets, every other net held, and the database and
# extraction of the result
route() {
  local def=$1 guides=$2 nets=$3 cells=$4 output=$5
  ECO_DEF=$def ECO_GUIDES=$guides ECO_NETS=$nets ECO_FREE_CELLS=$cells ECO_OUT=$build/$output \
    ECO_THREADS=$ROUTE_THREADS \
    $NO_ASLR $OPENROAD -python -exit -no_splash -threads "$ROUTE_THREADS" eco/route_held.py \
    > "$logs/$output.log" 2>&1 || { tail -20 "$logs/$output.log"; fail "route $output"; }
  CORNERS=ss ECO_DEF=$build/$output/spliced.def ECO_OUTPUT=$output \
    $RUN_OPENROAD -log "$logs/${output}_checks.log" eco/eco1_routed.tcl > /dev/null \
    || { tail -20 "$logs/${output}_checks.log"; fail "checks of $output"; }
}

# Signal nets with pin-level wiring over a new cell are routed again as
# well, since they can take its pins' access points
route "$build/eco1_edit.def" "$build/eco1_edit.guide" "$build/eco1_nets.txt" "$build/eco1_cells.txt" eco1_route_1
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
  sort -u "$build/eco1_round_cells.txt" -o "$build/eco1_round_cells.txt"
  route "$build/fingerprints/$input.def" "$build/$input.guide" "$build/eco1_round_nets.txt" \
    "$build/eco1_round_cells.txt" \
    eco1_route_$((round + 1))
  latest=eco1_route_$((round + 1))
done

# The release's final stage (fill, supply connection, netlist) reads
# eco.odb from the build folder
cp "$build/$latest.odb" "$build/eco.odb"
echo "ECO1 routed: $latest"
