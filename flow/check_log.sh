#!/usr/bin/env bash
# ==================================================================
#  check_log.sh  Fail on constraint and supply warnings in stage logs
# ==================================================================

# A name in the SDC that matches nothing, an endpoint or port that the
# constraints leave untimed, or a supply that the grid does not reach
# stops the flow here instead of surfacing at sign-off.
status=0
patterns=(
  'STA-03(49|63|66|67|89|91)'
  'STA-0471'
  'not found\.'
  'unconstrained endpoint'
  'unclocked register'
  'missing set_input_delay'
  'missing set_output_delay'
  'PSM-00(38|39|69)'
  'is not connected to'
)
for log in "$@"; do
  if [ ! -s "$log" ]; then
    echo "check_log: $log is missing or empty"
    status=1
    continue
  fi
  for pattern in "${patterns[@]}"; do
    if grep -Eq "$pattern" "$log"; then
      echo "check_log: $log: $(grep -E "$pattern" "$log" | head -3 | tr '\n' ' ')"
      status=1
    fi
  done
done
[ $status -eq 0 ] && echo "check_log: clean: $*"
exit $status
