# ==================================================================
#  route.tcl  Detailed routing
# ==================================================================

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/stage_reports.tcl

# The global route, its repair and its guides come from the grt
# checkpoint (flow/grt.tcl). Ideal clocks until the extraction is read,
# as in the ECO (flow/eco.tcl), because the constraints pick the port
# budgets' reference registers when read.
set ::clock_tree_built 0
open_checkpoint grt
set block [ord::get_db_block]
set start [clock seconds]

set report_file $report_dir/route.txt
file delete $report_file
set_routing_layers -signal M2-M7 -clock M4-M7

# ------------------------------------------------------------------
#  Detailed route
# ------------------------------------------------------------------

# The router's thread count (flow.mk, ROUTE_THREADS, says what it
# changes); the stage's fingerprint is written with the checkpoint.
set_thread_count $::env(ROUTE_THREADS)
detailed_route \
    -output_drc $report_dir/route_drc.rpt \
    -output_maze $build_dir/route_maze.log \
    -droute_end_iter $::env(ROUTE_END_ITER) \
    -verbose 1
puts "detailed route: [expr {[clock seconds] - $start}] s"

set markers 0
if {[file exists $report_dir/route_drc.rpt]} {
    set drc [open $report_dir/route_drc.rpt]
    set markers [regexp -all -line {^\s*violation type} [read $drc]]
    close $drc
}

save_checkpoint route
puts "route checkpoint: [expr {[clock seconds] - $start}] s"

# ------------------------------------------------------------------
#  Reports
# ------------------------------------------------------------------

set report [open $report_file a]
puts $report [format "%-28s %10d" "router markers" $markers]
puts $report ""
close $report

# Extracted after the checkpoint is written, because extraction drops
# the router's patches from the database.
set_thread_count $::env(THREADS)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/route.spef
fingerprint_files route_spef $build_dir/route.spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $build_dir/route.spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
write_slack_table $report_file routed
report_clock_skew > $report_dir/route_skew.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/route_drv.txt
puts "route total: [expr {[clock seconds] - $start}] s"
exec cat $report_file >@ stdout
