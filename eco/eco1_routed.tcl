# ==================================================================
#  eco1_routed.tcl  Database, extraction and checks of an ECO route
# ==================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/stage_reports.tcl

set output $::env(ECO_OUTPUT)
set report_file $report_dir/eco1.txt
set start [clock seconds]

# The routed design comes back as DEF, in which every held net keeps
# the release's text (eco/route_held.py)
read_physical
read_def $::env(ECO_DEF)
set block [ord::get_db_block]

# A database read from DEF has no supply connection rules, and the
# later stages connect new cells and fill by them
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
save_checkpoint $output

# ------------------------------------------------------------------
#  Extraction and slack at SS
# ------------------------------------------------------------------

set ::clock_tree_built 0
read_sdc $::env(SDC)
set_layer_parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$output.spef
fingerprint_files ${output}_spef $build_dir/$output.spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $build_dir/$output.spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
write_slack_table $report_file $output
report_checks -path_delay max -sort_by_slack -group_path_count 3 -fields {fanout cap slew} \
    > $report_dir/${output}_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${output}_drv.txt

# ------------------------------------------------------------------
#  Antennas
# ------------------------------------------------------------------

set antenna_nets [check_antennas -report_file $report_dir/${output}_antenna.txt]

# Every net with two pins or more must have wires
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr unrouted
    }
}

set report [open $report_file a]
puts $report [format "%-28s %10s" "$output antenna nets" $antenna_nets]
puts $report [format "%-28s %10d" "$output unrouted nets" $unrouted]
puts $report ""
close $report
puts "routed checks: [expr {[clock seconds] - $start}] s"
exec cat $report_file >@ stdout
if {$antenna_nets != 0 || $unrouted != 0} {
    utl::error ECO 10 "$output: $antenna_nets antenna nets, $unrouted unrouted nets"
}
