# ==================================================================
#  eco_check.tcl  Slack of the ECO's routed design at one corner in one mode
# ==================================================================

# Each ECO round ends with this check in every hold session's corner and
# mode, on the round's own extraction, since the round's route moves
# wires that the round's repairs did not see. One corner and one mode a
# session, as in the hold sessions (flow/hold.tcl).
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/stage_reports.tcl

set corner [lindex $::env(CORNERS) 0]
set mode   $::env(CHECK_MODE)

# Constraints read with ideal clocks first and again once parasitics
# are in, as in the ECO's repair sessions
set ::clock_tree_built 0
read_db $build_dir/eco.odb
read_sdc $::env(CHECK_SDC)
set_layer_parasitics
read_spef -corner $corner $build_dir/eco.spef
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)

write_slack_table $report_dir/eco.txt eco_${corner}_$mode
