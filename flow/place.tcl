# ==================================================================
#  place.tcl  Global and detailed placement with timing repair
# ==================================================================

source [file dirname [info script]]/common.tcl

open_checkpoint floorplan
set block [ord::get_db_block]
set start [clock seconds]

# Signals on M2 to M7, the limit of the block; M8 and M9 carry supply only.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Clock latencies that the tree is built to
# With ideal clocks, the crossings between clk_core and the divided
# clocks were repaired without the 30 to 40 ps by which the divided
# trees end later, and missed setup after the tree. Port budgets are
# unaffected, because an input or output delay on an ideal clock takes
# the same latency.
foreach {clock latency} $::env(PLACE_CLOCK_LATENCY) {
    set_clock_latency $latency [get_clocks $clock]
}

# ------------------------------------------------------------------
#  Global placement
# ------------------------------------------------------------------

# Port buffers first, so that the placer sees them next to their pins.
# buffer_ports passes over an input held by case analysis, so scan_mode,
# which the functional SDC holds, is freed for it. Its loads are the
# clock mux selects and the root gate's test enable, which the shift
# constraints time from the pin.
unset_case_analysis [get_ports scan_mode]
buffer_ports -inputs -outputs
set_case_analysis 0 [get_ports scan_mode]

# Routability-driven, because each bank channel carries over 400 macro
# pins. Not timing-driven: at 100,000 cells each of its buffering passes
# took about 10 minutes, so timing is left to repair after legalization.
# The target density stays 5 points above the free area's utilization.
set fixed_area 0.0
set movable_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$inst isFixed] || [$master isBlock]} {
        set box [$inst getBBox]
        set halo [$inst getHalo]
        if {$halo ne "NULL"} {
            set area [expr {([microns [$box getDX]] + [microns [$halo xMin]] + [microns [$halo xMax]]) *
                            ([microns [$box getDY]] + [microns [$halo yMin]] + [microns [$halo yMax]])}]
        }
        set fixed_area [expr {$fixed_area + $area}]
    } else {
        set movable_area [expr {$movable_area + $area}]
    }
}
set core [$block getCoreArea]
set free_area [expr {[microns [$core dx]] * [microns [$core dy]] - $fixed_area}]
set density [expr {max($::env(PLACE_DENSITY), $movable_area / $free_area + 0.05)}]
puts [format "placement density %.2f, free area utilization %.1f %%" \
          $density [expr {100 * $movable_area / $free_area}]]

global_placement -routability_driven -density $density
estimate_parasitics -placement
puts "global placement: [expr {[clock seconds] - $start}] s"

# ------------------------------------------------------------------
#  Electrical repair
# ------------------------------------------------------------------

# The functional SDC holds scan_en by case analysis, which leaves its
# net, with an SE pin on every flop, out of repair. It is freed for
# repair_design so that it gets a buffer tree, then held again.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
puts "repair_design: [expr {[clock seconds] - $start}] s"

detailed_placement
optimize_mirroring
estimate_parasitics -placement

# ------------------------------------------------------------------
#  Setup repair
# ------------------------------------------------------------------

# Hold is left for after the clock tree, when skew is known.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
puts "repair_timing: [expr {[clock seconds] - $start}] s"

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Untimed endpoints and ports, read from the log by check_log.sh
check_setup -verbose

save_checkpoint place
write_def $build_dir/place.def

# ------------------------------------------------------------------
#  Reports
# ------------------------------------------------------------------

set report [open $report_dir/place.txt w]

set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
puts $report [format "%-28s %10d" "placed cells (with taps)" $cells]
puts $report [format "%-28s %10.1f um2" "cell area" $cell_area]
puts $report [format "%-28s %10.1f um2" "macro area" $macro_area]
puts $report [format "%-28s %10.1f um2" "core area" $core_area]
puts $report [format "%-28s %10.1f %%" "utilization" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts $report ""

# Worst slack and total negative slack by clock
puts $report [format "%-12s %12s %12s %10s" clock "setup WNS ps" "TNS ps" "failing"]
foreach clock [get_clocks *] {
    set name [get_name $clock]
    set paths [find_timing_paths -path_group $name -path_delay max \
                   -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
    set tns 0.0
    foreach path $paths {
        set tns [expr {$tns + [get_property $path slack]}]
    }
    set worst [find_timing_paths -path_group $name -path_delay max -group_path_count 1]
    if {[llength $worst]} {
        set wns [format %.1f [get_property [lindex $worst 0] slack]]
    } else {
        set wns "-"
    }
    puts $report [format "%-12s %12s %12.1f %10d" $name $wns $tns [llength $paths]]
}
puts $report ""
close $report

report_worst_slack -max
report_tns
report_design_area
report_checks -path_delay max -group_path_count 5 -format end >> $report_dir/place.txt
report_checks -path_delay max -fields {slew cap fanout} -digits 1 > $report_dir/place_worst_path.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_drv.txt

# ------------------------------------------------------------------
#  Congestion
# ------------------------------------------------------------------

# A global route for its overflow only; the checkpoint is already saved.
global_route -allow_congestion -verbose \
    -congestion_report_file $report_dir/place_congestion.rpt
puts "global route: [expr {[clock seconds] - $start}] s"
exec cat $report_dir/place.txt >@ stdout
