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
# extraction of the result. The first try stops after ECO1_ROUTE_ITER
# iterations: markers that remain then lie on held wires, which the
# router can't move. The next try starts from that result and routes
# only the signal nets that the markers name. Where the router stops on
# a pin without access point (DRT-1231), the try is repeated with that
# pin's cell among the cells whose neighbouring wires are freed.
route() {
  local def=$1 guides=$2 nets=$3 cells=$4 output=$5
  local try log iterations=$ECO1_ROUTE_ITER
  # A route whose database is newer than its inputs was finished by an
  # earlier, interrupted run of this stage
  if [ "$build/$output.odb" -nt "$def" ] && [ "$build/$output.odb" -nt "$guides" ] && [ -s "$build/$output.spef" ]; then
    echo "ECO1 route $output: taken from the earlier run"
    return
  fi
  cp "$nets" "$build/${output}_nets.txt"
  cp "$cells" "$build/${output}_cells.txt"
  for try in $(seq "$ECO1_ROUTE_TRIES"); do
    log=$logs/${output}_$try.log
    if ECO_DEF=$def ECO_GUIDES=$guides ECO_NETS=$build/${output}_nets.txt ECO_FREE_CELLS=$build/${output}_cells.txt \
         ECO_OUT=$build/$output ECO_THREADS=$ROUTE_THREADS ECO_END_ITER=$iterations \
         $NO_ASLR $OPENROAD -python -exit -no_splash -threads "$ROUTE_THREADS" eco/route_held.py > "$log" 2>&1; then
      break
    fi
    # After the last try the route goes on with its markers, which the
    # sign-off's routing and DRC checks then report
    if [ "$try" -eq "$ECO1_ROUTE_TRIES" ]; then
      [ -s "$build/$output/spliced.def" ] && [ -s "$build/$output/route_drc.rpt" ] \
        || { tail -20 "$log"; fail "route $output, $try tries"; }
      echo "ECO1 route $output: $(grep -c 'violation type' "$build/$output/route_drc.rpt") markers left after $try tries"
      break
    fi
    if grep -q 'DRT-1231' "$log"; then
      grep -o 'DRT-1231\] Pin [^ ]*' "$log" | awk '{ print $3 }' | sed 's|/[^/]*$||' >> "$build/${output}_cells.txt"
      sort -u "$build/${output}_cells.txt" -o "$build/${output}_cells.txt"
    elif [ -s "$build/$output/route_drc.rpt" ] && [ -s "$build/$output/spliced.def" ]; then
      def=$build/${output}_try$try.def
      mv "$build/$output/spliced.def" "$def"
      grep -o 'net:[^ ]*' "$build/$output/route_drc.rpt" | sed 's/^net://' | sort -u \
        | grep -vxE 'VDD|VSS' | grep -vxF -f "$build/eco1_clock_nets.txt" > "$build/${output}_nets.txt"
      : > "$build/${output}_cells.txt"
      iterations=64
    else
      tail -20 "$log"
      fail "route $output"
    fi
    echo "ECO1 route $output try $try not clean; next: $(wc -l < "$build/${output}_nets.txt") nets, $(wc -l < "$build/${output}_cells.txt") cells"
  done
  cat "$build/$output/summary.txt"
  CORNERS=ss ECO_DEF=$build/$output/spliced.def ECO_OUTPUT=$output \
    $RUN_OPENROAD -log "$logs/${output}_checks.log" eco/eco1_routed.tcl > /dev/null \
    || { tail -20 "$logs/${output}_checks.log"; fail "checks of $output"; }
}

# Clock nets are never freed, whatever a marker names
awk '/^NETS /{ nets = 1 } nets && /^    - /{ name = $2 } nets && /\+ USE CLOCK/{ print name }' \
  "$build/eco1_edit.def" | sort -u > "$build/eco1_clock_nets.txt"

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
