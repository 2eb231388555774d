#!/usr/bin/env bash
# ==================================================================
#  eco.sh  ECO rounds on the routed design
# ==================================================================

set -u
build=$BUILD_DIR
logs=$build/logs
mkdir -p "$logs"

fail() {
  echo "ECO FAIL $*"
  exit 1
}

met=0
for round in $(seq "$ECO_ROUNDS"); do

  # Slew, setup and hold at SS
  if [ "$round" = 1 ]; then
    input=route
  else
    input=eco
  fi
  spef=$build/$input.spef
  ECO_ROUND=$round ECO_INPUT=$input ECO_SPEF=$spef CORNERS=ss \
    $RUN_OPENROAD -log "$logs/eco_$round.log" flow/eco.tcl > /dev/null || fail "round $round, see $logs/eco_$round.log"

  # Hold one corner and mode a session
  previous=eco_ss
  for session in $ECO_HOLD_SESSIONS; do
    corner=${session%:*}
    mode=${session#*:}
    output=eco_${corner}_$mode
    if [ "$mode" = shift ]; then sdc=$SHIFT_SDC; else sdc=$SDC; fi
    CORNERS=$corner HOLD_MODE=$mode HOLD_SDC=$sdc HOLD_INPUT=$previous HOLD_OUTPUT=$output \
      HOLD_PARASITICS=$spef HOLD_REPAIR_MARGIN=$ECO_HOLD_MARGIN HOLD_REPORT=eco HOLD_ROUND=$round \
      $RUN_OPENROAD -log "$logs/eco_hold_${round}_${corner}_$mode.log" flow/hold.tcl > /dev/null \
      || fail "hold $corner $mode in round $round"
    previous=$output
  done
  cp "$build/$previous.odb" "$build/eco_edit.odb"

  # Route of the changed nets
  # A stop on DRT-1231 names a pin without access point. Its cell's
  # nets are freed as well, and the route runs again.
  rm -f "$build/eco_access_pins.txt"
  routed=0
  for attempt in $(seq "$ECO_ROUTE_TRIES"); do
    log=$logs/eco_route_${round}_$attempt.log
    if CORNERS=ss $RUN_OPENROAD -log "$log" flow/eco_route.tcl > /dev/null; then
      routed=1
      break
    fi
    grep -q 'DRT-1231' "$log" || { tail -20 "$log"; fail "route in round $round"; }
    grep -o 'DRT-1231\] Pin [^ ]*' "$log" | awk '{ print $3 }' >> "$build/eco_access_pins.txt"
    echo "ECO route attempt $attempt of round $round stopped on DRT-1231: $(tail -1 "$build/eco_access_pins.txt")"
  done
  [ "$routed" = 1 ] || fail "route in round $round stopped $ECO_ROUTE_TRIES times"

  # Slack on the round's own extraction: setup and hold at SS in func
  # from the route's session, then hold in every hold session's corner
  # and mode. Another round while any of them misses.
  read -r setup hold < <(awk '$1 == "eco" && $2 == "ss" { setup = $3; hold = $6 } END { print setup, hold }' \
                           "$build/reports/eco.txt")
  [ -n "$setup" ] || fail "no extracted slack line in round $round"
  echo "ECO round $round: setup WNS $setup ps, hold WNS $hold ps at SS in func, extracted"
  met=1
  awk -v setup="$setup" -v hold="$hold" 'BEGIN { exit !(setup >= 0 && hold >= 0) }' || met=0
  for session in $ECO_HOLD_SESSIONS; do
    corner=${session%:*}
    mode=${session#*:}
    if [ "$mode" = shift ]; then sdc=$SHIFT_SDC; else sdc=$SDC; fi
    CORNERS=$corner CHECK_MODE=$mode CHECK_SDC=$sdc \
      $RUN_OPENROAD -log "$logs/eco_check_${round}_${corner}_$mode.log" flow/eco_check.tcl > /dev/null \
      || fail "check $corner $mode in round $round"
    check_hold=$(awk -v stage="eco_${corner}_$mode" -v corner="$corner" \
                   '$1 == stage && $2 == corner { hold = $6 } END { print hold }' "$build/reports/eco.txt")
    [ -n "$check_hold" ] || fail "no slack line of $corner $mode in round $round"
    echo "ECO round $round: hold WNS $check_hold ps at $corner in $mode, extracted"
    awk -v hold="$check_hold" 'BEGIN { exit !(hold >= 0) }' || met=0
  done
  [ "$met" = 1 ] && break
done
[ "$met" = 1 ] || echo "ECO: slack still missed after $ECO_ROUNDS rounds, see $build/reports/eco.txt"
exit 0
