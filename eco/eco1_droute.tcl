# ==================================================================
#  eco1_droute.tcl  Detailed route, extraction and checks of a round
# ==================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/stage_reports.tcl

set output $::env(ECO_OUTPUT)
set report_file $report_dir/eco1.txt
set start [clock seconds]

# The changed nets have no wires and carry the guides of the session
# that changed them; every other wire stays unless the router must move
# it to clear a marker
read_db $build_dir/$::env(ECO_INPUT).odb
set block [ord::get_db_block]

# The router can stop with DRT-1231 on a pin of a held cell whose net
# kept its wires (run r21: a scan enable beside new buffers). Each pin
# named by an earlier attempt's stop has its cell's nets routed again.
set access_file $build_dir/${output}_access_pins.txt
set access_nets 0
if {[file exists $access_file]} {
    set source [open $access_file]
    foreach pin [split [read $source] \n] {
        if {$pin eq ""} {
            continue
        }
        set inst [$block findInst [file dirname $pin]]
        if {$inst eq "NULL"} {
            utl::error ECO 11 "no cell for pin $pin"
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr access_nets
            }
        }
    }
    close $source
}
puts "nets freed for pins without access: $access_nets"
set_routing_layers -signal M2-M7 -clock M4-M7
set_thread_count $::env(ROUTE_THREADS)
detailed_route \
    -output_drc $report_dir/${output}_drc.rpt \
    -droute_end_iter $::env(ROUTE_END_ITER) \
    -verbose 1
set_thread_count $::env(THREADS)
puts "detailed route: [expr {[clock seconds] - $start}] s"

set markers 0
if {[file exists $report_dir/${output}_drc.rpt]} {
    set drc [open $report_dir/${output}_drc.rpt]
    set markers [regexp -all -line {^\s*violation type} [read $drc]]
    close $drc
}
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
#  Antennas and open nets
# ------------------------------------------------------------------

set antenna_nets [check_antennas -report_file $report_dir/${output}_antenna.txt]
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr unrouted
    }
}

set report [open $report_file a]
puts $report [format "%-28s %10d" "$output router markers" $markers]
puts $report [format "%-28s %10s" "$output antenna nets" $antenna_nets]
puts $report [format "%-28s %10d" "$output unrouted nets" $unrouted]
puts $report ""
close $report
puts "route checks: [expr {[clock seconds] - $start}] s"
exec cat $report_file >@ stdout
if {$markers != 0 || $antenna_nets != 0 || $unrouted != 0} {
    utl::error ECO 10 "$output: $markers router markers, $antenna_nets antenna nets, $unrouted unrouted nets"
}
