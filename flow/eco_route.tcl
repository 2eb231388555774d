# ==================================================================
#  eco_route.tcl  Detailed route of the ECO's changed nets
# ==================================================================

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/stage_reports.tcl

# Ideal clocks until the extraction is read, as in the ECO's repair
set ::clock_tree_built 0
open_checkpoint eco_edit
set block [ord::get_db_block]
set start [clock seconds]

set report_file $report_dir/eco.txt
set_routing_layers -signal M2-M7 -clock M4-M7

# ------------------------------------------------------------------
#  Neighbours of the changed cells
# ------------------------------------------------------------------

# The router stopped twice with DRT-1231 on a flip-flop pin beside new
# cells, on a net that kept its wires: the new cells had taken that
# pin's access points. The nets of every cell that abuts a changed cell
# in its own row or the rows above and below are routed again as well.
set bucket_width [dbu 5.0]
set buckets [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set row [expr {[$box yMin] / [dbu 0.27]}]
    for {set column [expr {[$box xMin] / $bucket_width}]} {$column <= [$box xMax] / $bucket_width} {incr column} {
        dict lappend buckets "$row $column" $inst
    }
}

set changed {}
set source [open $build_dir/eco_changed.txt]
foreach name [split [read $source] \n] {
    if {$name ne "" && [set inst [$block findInst $name]] ne "NULL"} {
        lappend changed $inst
    }
}
close $source

set reach [dbu 0.54]
set neighbours [dict create]
foreach inst $changed {
    set box [$inst getBBox]
    set row [expr {[$box yMin] / [dbu 0.27]}]
    set x_min [expr {[$box xMin] - $reach}]
    set x_max [expr {[$box xMax] + $reach}]
    foreach near_row [list [expr {$row - 1}] $row [expr {$row + 1}]] {
        for {set column [expr {$x_min / $bucket_width}]} {$column <= $x_max / $bucket_width} {incr column} {
            if {![dict exists $buckets "$near_row $column"]} {
                continue
            }
            foreach other [dict get $buckets "$near_row $column"] {
                set other_box [$other getBBox]
                if {[$other_box xMax] >= $x_min && [$other_box xMin] <= $x_max} {
                    dict set neighbours [$other getName] $other
                }
            }
        }
    }
}

# Pins that stopped an earlier attempt, named in its log
set extra_pins {}
if {[file exists $build_dir/eco_access_pins.txt]} {
    set source [open $build_dir/eco_access_pins.txt]
    set extra_pins [lsearch -all -inline -not -exact [split [read $source] \n] ""]
    close $source
}
set named [dict create]
foreach pin $extra_pins {
    set inst [$block findInst [file dirname $pin]]
    if {$inst ne "NULL"} {
        dict set neighbours [$inst getName] $inst
        dict set named [$inst getName] 1
    }
}

set rerouted [dict create]
dict for {name inst} $neighbours {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
            continue
        }
        # Clock wires stay, unless a stop named the cell
        if {[$net getSigType] ne "CLOCK" || [dict exists $named $name]} {
            odb::dbWire_destroy [$net getWire]
            dict set rerouted [$net getName] 1
        }
    }
}
puts "changed cells [llength $changed], neighbours [dict size $neighbours], nets routed again [dict size $rerouted], pins from earlier attempts [llength $extra_pins]"

set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr unrouted
    }
}
puts "nets without wires: $unrouted"

# ------------------------------------------------------------------
#  Detailed route
# ------------------------------------------------------------------

set_thread_count $::env(ROUTE_THREADS)
detailed_route \
    -output_drc $report_dir/eco_drc.rpt \
    -output_maze $build_dir/eco_maze.log \
    -droute_end_iter $::env(ROUTE_END_ITER) \
    -verbose 1
puts "detailed route: [expr {[clock seconds] - $start}] s"

set markers 0
if {[file exists $report_dir/eco_drc.rpt]} {
    set drc [open $report_dir/eco_drc.rpt]
    set markers [regexp -all -line {^\s*violation type} [read $drc]]
    close $drc
}

save_checkpoint eco

# ------------------------------------------------------------------
#  Reports
# ------------------------------------------------------------------

set report [open $report_file a]
puts $report [format "%-28s %10d" "ECO changed cells" [llength $changed]]
puts $report [format "%-28s %10d" "neighbour cells" [dict size $neighbours]]
puts $report [format "%-28s %10d" "nets without wires" $unrouted]
puts $report [format "%-28s %10d" "pins from earlier attempts" [llength $extra_pins]]
puts $report [format "%-28s %10d" "router markers" $markers]
puts $report ""
close $report

set_thread_count $::env(THREADS)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco.spef
fingerprint_files eco_spef $build_dir/eco.spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $build_dir/eco.spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
write_slack_table $report_file eco
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/eco_drv.txt
puts "eco route total: [expr {[clock seconds] - $start}] s"
exec cat $report_file >@ stdout
