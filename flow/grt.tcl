# ==================================================================
#  grt.tcl  Global route and repair on its parasitics
# ==================================================================

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/stage_reports.tcl

# Ideal clocks until the global route's parasitics are in, because the
# constraints pick the port budgets' reference registers when read
set ::clock_tree_built 0
open_checkpoint cts
set block [ord::get_db_block]
set start [clock seconds]

set report_file $report_dir/grt.txt
file delete $report_file

# ------------------------------------------------------------------
#  Global route
# ------------------------------------------------------------------

# Signals on M2 to M7, clocks on M4 to M7 as the tree was sized.
set_routing_layers -signal M2-M7 -clock M4-M7

# M2 carries the rails' followpins and most pin access, so half of its
# tracks are kept from the global router; M3 keeps a third for the
# detailed router's escapes. M4 to M7 stay at the platform's 0.25.
set_global_routing_layer_adjustment M2 $::env(ROUTE_ADJUST_M2)
set_global_routing_layer_adjustment M3 $::env(ROUTE_ADJUST_M3)
set_global_routing_layer_adjustment M4-M7 0.25

pin_access
if {[catch {global_route -congestion_report_file $report_dir/route_congestion.rpt -verbose} message]} {
    write_db $build_dir/route_failed.odb
    utl::error FLW 30 "global route overflow, see route_congestion.rpt: $message"
}
puts "global route: [expr {[clock seconds] - $start}] s"

estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc $::env(SDC)
write_slack_table $report_file grt

# ------------------------------------------------------------------
#  Repair on global-route parasitics
# ------------------------------------------------------------------

# Placement estimates read setup about 90 ps better than the global
# route, which itself stays within about 10 ps of extraction. Repair
# here, so that detailed routing starts close to closure and the ECO
# has little left to do. In run r12 legalization and the new cells'
# routes cost 44 ps after one round, so a round repeats until setup is
# met on the rerouted nets.
for {set round 1} {$round <= $::env(GRT_REPAIR_ROUNDS)} {incr round} {
    repair_design
    repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN) -max_passes $::env(GRT_SETUP_PASSES)
    repair_timing -hold -hold_margin $::env(GRT_HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT) \
        -max_passes $::env(HOLD_PASSES)

    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $report_dir/route_congestion_repaired.rpt
    estimate_parasitics -global_routing
    write_slack_table $report_file "round $round"
    set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
    puts [format "repair round %d on global route: setup WNS %.1f ps, %d s" $round $worst \
              [expr {[clock seconds] - $start}]]
    if {$worst >= 0.0} {
        break
    }
}
check_placement -verbose
write_guides $build_dir/route.guide

# The guides are saved in the database with the route; the file stands
# beside it for reading, and enters the stage's fingerprint.
save_checkpoint grt $build_dir/route.guide
puts "global route checkpoint: [expr {[clock seconds] - $start}] s"
exec cat $report_file >@ stdout

