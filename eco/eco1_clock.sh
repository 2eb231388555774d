#!/usr/bin/env bash
# ==================================================================
#  eco1_clock.sh  Clock stage of the ECO: new coupling off late clocks
# ==================================================================
#
# In run r21 the ECO's new and rerouted wires ran beside the clock
# trees' wiring, and their coupling took scan_clk skew at SS in shift
# from 79.1 ps to 80.3 ps (limit 80). This stage finds the sinks that
# arrive late (eco/eco1_clock_select.tcl), the clock nets on their way,
# and the signal nets whose coupling to those clock nets grew against
# the release's extraction (eco/clock_coupling.py). It routes those
# nets again with a keep-out on each track beside the clock wiring
# (eco/clock_strips.py, eco/eco1_clock_route.tcl), gives held cells on
# slowed paths their SLVT twins again (eco/eco1_vt.tcl), and measures
# the skew once more. Clock cells, clock wiring and every other net
# stay as they are, unless the router must move them to clear a marker.

set -u
build=$BUILD_DIR
logs=$build/logs
mkdir -p "$logs"

fail() {
  echo "ECO1 CLOCK FAIL $*"
  exit 1
}

session() {
  local name=$1 script=$2
  shift 2
  env "$@" $RUN_OPENROAD -log "$logs/$name.log" "$script" > /dev/null \
    || { tail -20 "$logs/$name.log"; fail "$name"; }
}

# The release's extraction, for the coupling it had
session eco1_clock_release eco/extract.tcl CORNERS=ss \
  EXTRACT_ODB="$ECO_START" EXTRACT_SPEF="$build/eco1_clock_release.spef"

# Late sinks and their clock nets on the routed ECO database
session eco1_clock_select eco/eco1_clock_select.tcl CORNERS=ss \
  ECO_INPUT=eco1_vt ECO_OUTPUT=eco1_clock_select ECO_CLOCK_SELECT="$ECO1_CLOCK_SELECT"
grep -E "^eco1_clock_select " "$build/reports/eco1.txt" | tail -4

# Nets whose coupling to those clock nets grew
python3 eco/clock_coupling.py --victims "$build/eco1_clock_select_victims.txt" \
  --spef "$build/eco1_clock_select.spef" --base "$build/eco1_clock_release.spef" \
  --min-delta "$ECO1_CLOCK_MIN_COUPLING" \
  --aggressors "$build/eco1_clock_aggressors.txt" --summary "$build/reports/eco1_clock_coupling.txt" \
  || fail "coupling"

# Keep-outs beside the clock wiring, clear of every held shape
python3 eco/clock_strips.py --def "$build/eco1_clock_select.def" \
  --lef "$PLATFORM_DIR/lef/asap7_tech_1x_201209.lef" --layers $ECO1_CLOCK_LAYERS \
  --victims "$build/eco1_clock_select_victims.txt" --aggressors "$build/eco1_clock_aggressors.txt" \
  --macros "$build/eco1_clock_select_macros.txt" --output "$build/eco1_clock_strips.tcl" \
  || fail "keep-outs"

# Route; a stop on DRT-1231 frees that cell's nets and routes again
# (eco/eco1_clock_route.tcl reads eco1_clock_aggressors.txt and
# eco1_clock_strips.tcl)
output=eco1_clock
rm -f "$build/${output}_access_pins.txt"
routed=0
for attempt in $(seq "$ECO1_ROUTE_TRIES"); do
  log=$logs/${output}_$attempt.log
  if CORNERS=ss ECO_INPUT=eco1_vt ECO_OUTPUT=$output \
      $RUN_OPENROAD -log "$log" eco/eco1_clock_route.tcl > /dev/null; then
    routed=1
    break
  fi
  grep -q 'DRT-1231' "$log" || { tail -20 "$log"; fail "route $output"; }
  grep -o 'DRT-1231\] Pin [^ ]*' "$log" | awk '{ print $3 }' >> "$build/${output}_access_pins.txt"
  echo "ECO1 route $output attempt $attempt stopped on DRT-1231: $(tail -1 "$build/${output}_access_pins.txt")"
done
[ "$routed" -eq 1 ] || fail "route $output stopped $ECO1_ROUTE_TRIES times"
grep -E "^$output " "$build/reports/eco1.txt" | tail -8

# SLVT twins for held cells on paths that the new routes slowed
session eco1_clock_vt eco/eco1_vt.tcl CORNERS=ss \
  ECO_INPUT=$output ECO_SPEF=$output.spef ECO_OUTPUT=eco1_clock_vt ECO_VT_MARGIN="$ECO1_VT_MARGIN"
grep -E "^eco1_clock_vt" "$build/reports/eco1.txt" | tail -3

# The skew after the stage
session eco1_clock_after eco/eco1_clock_select.tcl CORNERS=ss \
  ECO_INPUT=eco1_clock_vt ECO_SPEF=$output.spef ECO_OUTPUT=eco1_clock_after \
  ECO_CLOCK_SELECT="$ECO1_CLOCK_SELECT" ECO_CLOCK_REPORT_ONLY=1
grep -E "^eco1_clock_after " "$build/reports/eco1.txt" | tail -2

cp "$build/eco1_clock_vt.odb" "$build/eco1_clock_final.odb"
echo "ECO1 clock stage done"
