# ==================================================================
#  hold.tcl  Hold repair at one corner in one mode
# ==================================================================

# With SS and FF loaded together, a divided clock takes the SS latency
# up to its divider at FF as well, so hold is repaired here with one
# corner and one mode's constraints in the session.
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/stage_reports.tcl

set corner  [lindex $::env(CORNERS) 0]
set mode    $::env(HOLD_MODE)
set tag     ${corner}_$mode
if {[info exists ::env(HOLD_ROUND)]} {
    append tag _$::env(HOLD_ROUND)
}
set routed  [expr {$::env(HOLD_PARASITICS) ne "placement"}]
set margin  $::env(HOLD_REPAIR_MARGIN)
set report_file $report_dir/$::env(HOLD_REPORT).txt

# The constraints pick each port budget's reference register from the
# clock arrivals at the moment they are read, so they are read first
# with ideal clocks and again once parasitics are in. Read before any
# parasitics, the reference in shift mode was 30 ps off sign-off's and
# the register port's hold misses went unrepaired (run r12).
set ::clock_tree_built 0
read_db $build_dir/$::env(HOLD_INPUT).odb
read_sdc $::env(HOLD_SDC)
set_layer_parasitics
set_flow_dont_use
set block [ord::get_db_block]
set start [clock seconds]

set_routing_layers -signal M2-M7 -clock M4-M7
if {$routed} {
    read_spef -corner $corner $::env(HOLD_PARASITICS)
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)

if {!$routed} {
    estimate_parasitics -placement
}
write_slack_table $report_file "$tag"

# Cells before the edits
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

if {$routed} {
    set_global_routing_layer_adjustment M2 $::env(ROUTE_ADJUST_M2)
    set_global_routing_layer_adjustment M3 $::env(ROUTE_ADJUST_M3)
    set_global_routing_layer_adjustment M4-M7 0.25
    global_route -start_incremental
}

# ------------------------------------------------------------------
#  Repair
# ------------------------------------------------------------------

repair_timing -hold -hold_margin $margin -max_buffer_percent $::env(HOLD_BUFFER_PERCENT) \
    -max_passes $::env(HOLD_PASSES)
puts "repair_timing hold: [expr {[clock seconds] - $start}] s"

# Endpoints that repair left short (RSZ-0064), mostly scan inputs fed
# straight from a port or a neighbouring flop, get buffer stages ahead
# of their pin until they meet the margin. Pins are kept rather than
# path objects, because an edit leaves those dangling.
set short_pins {}
foreach path [find_timing_paths -path_delay min -group_path_count 500 -endpoint_path_count 1 -slack_max 0] {
    set pin [get_property $path endpoint]
    if {[get_property $pin direction] eq "input"} {
        lappend short_pins $pin
    }
}
set stages 0
foreach pin $short_pins {
    for {set stage 0} {$stage < 8} {incr stage} {
        set slack [get_property [find_timing_paths -path_delay min -to $pin] slack]
        if {$slack >= $margin} {
            break
        }
        set iterm [sta::sta_to_db_pin $pin]
        set name hold_${tag}_$stages
        insert_buffer -net [[$iterm getNet] getName] -load_pins $pin -buffer_cell BUFx2_ASAP7_75t_R \
            -buffer_name $name -net_name ${name}_net
        incr stages
    }
}
puts "hold delay stages: $stages"

# Only new and resized cells may move in legalization
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
        lappend changed $inst
    }
}

# ------------------------------------------------------------------
#  Guides for the changed nets
# ------------------------------------------------------------------

# On a routed design the wires of every net on a changed cell are taken
# off and the nets get new guides, for the ECO's detailed route.
set touched [dict create]
if {$routed} {
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] $net
            }
        }
    }
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental -congestion_report_file $report_dir/$::env(HOLD_REPORT)_congestion.rpt
    set list [open $build_dir/eco_changed.txt a]
    foreach inst $changed {
        puts $list [$inst getName]
    }
    close $list
} else {
    estimate_parasitics -placement
}

save_checkpoint $::env(HOLD_OUTPUT)

set report [open $report_file a]
puts $report [format "%-28s %10d" "$tag changed cells" [llength $changed]]
puts $report [format "%-28s %10d" "$tag hold delay stages" $stages]
puts $report [format "%-28s %10d" "$tag nets touched" [dict size $touched]]
puts $report ""
close $report
write_slack_table $report_file "$tag+"
puts "hold $tag: [expr {[clock seconds] - $start}] s"
