# ==================================================================
#  eco1_clock_route.tcl  Nets beside the late clock wiring routed again
# ==================================================================
#
# The nets named in ${ECO_OUTPUT}_aggressors.txt lose their wires; the
# keep-outs of eco/clock_strips.py become the fixed wiring of a net of
# their own, so that the global and detailed routes keep those nets one
# track or more from the chosen clock wires; the keep-out net is then
# removed, and the result is extracted and checked as every ECO route
# is (eco/eco1_droute.tcl).

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/stage_reports.tcl

set output $::env(ECO_OUTPUT)
set report_file $report_dir/eco1.txt
set start [clock seconds]

read_db $build_dir/$::env(ECO_INPUT).odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

proc read_names {path} {
    set source [open $path]
    set names {}
    foreach name [split [read $source] \n] {
        if {$name ne ""} {
            lappend names $name
        }
    }
    close $source
    return $names
}

# Nets routed again: the aggressors, and the nets of any cell named by
# an earlier attempt's DRT-1231 stop. Clock nets among the aggressors
# keep their wiring.
# The extraction escapes more characters than the database does, so
# names are matched without their escapes.
set by_name [dict create]
foreach net [$block getNets] {
    dict set by_name [string map {\\ {}} [$net getName]] $net
}
set freed 0
set clock_kept 0
foreach name [read_names $build_dir/${output}_aggressors.txt] {
    set key [string map {\\ {}} $name]
    if {![dict exists $by_name $key]} {
        utl::error ECO 30 "no net $name"
    }
    set net [dict get $by_name $key]
    if {[$net getSigType] in {POWER GROUND CLOCK}} {
        incr clock_kept
        continue
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr freed
    }
}
set access_file $build_dir/${output}_access_pins.txt
if {[file exists $access_file]} {
    foreach pin [read_names $access_file] {
        set inst [$block findInst [file dirname $pin]]
        if {$inst eq "NULL"} {
            utl::error ECO 31 "no cell for pin $pin"
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr freed
            }
        }
    }
}
puts "nets freed: $freed; clock or supply nets among the aggressors, kept: $clock_kept"

# Keep-outs as fixed wiring of a net of their own
set keepout [odb::dbNet_create $block ${output}_keepout]
$keepout setSpecial
$keepout setSigType GROUND
set swire [odb::dbSWire_create $keepout ROUTED]
set strips 0
proc eco_strip {layer x1 y1 x2 y2} {
    global tech swire strips
    set tech_layer [$tech findLayer $layer]
    if {$tech_layer eq "NULL"} {
        utl::error ECO 32 "no layer $layer"
    }
    odb::dbSBox_create $swire $tech_layer $x1 $y1 $x2 $y2 STRIPE
    incr strips
}
source $build_dir/${output}_strips.tcl
puts "keep-outs: $strips"

# Guides of the whole design, as in the repair sessions
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 $::env(ROUTE_ADJUST_M2)
set_global_routing_layer_adjustment M3 $::env(ROUTE_ADJUST_M3)
set_global_routing_layer_adjustment M4-M7 0.25
global_route -congestion_report_file $report_dir/${output}_congestion.rpt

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
odb::dbNet_destroy $keepout
save_checkpoint $output

# ------------------------------------------------------------------
#  Extraction, slack at SS and checks, as after every ECO route
# ------------------------------------------------------------------

set ::clock_tree_built 0
read_sdc $::env(SDC)
set_layer_parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$output.spef
fingerprint_files ${output}_spef $build_dir/$output.spef
read_spef $build_dir/$output.spef
set ::clock_tree_built 1
read_sdc $::env(SDC)
write_slack_table $report_file $output
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${output}_drv.txt

set antenna_nets [check_antennas -report_file $report_dir/${output}_antenna.txt]
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr unrouted
    }
}

set report [open $report_file a]
puts $report [format "%-28s %10d" "$output nets freed" $freed]
puts $report [format "%-28s %10d" "$output clock nets kept" $clock_kept]
puts $report [format "%-28s %10d" "$output keep-outs" $strips]
puts $report [format "%-28s %10d" "$output router markers" $markers]
puts $report [format "%-28s %10s" "$output antenna nets" $antenna_nets]
puts $report [format "%-28s %10d" "$output unrouted nets" $unrouted]
puts $report ""
close $report
puts "route checks: [expr {[clock seconds] - $start}] s"
if {$markers != 0 || $antenna_nets != 0 || $unrouted != 0} {
    utl::error ECO 33 "$output: $markers router markers, $antenna_nets antenna nets, $unrouted unrouted nets"
}
