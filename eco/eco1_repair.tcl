# ==================================================================
#  eco1_repair.tcl  Repair of the new cells at one corner and mode
# ==================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/stage_reports.tcl

set corner [lindex $::env(CORNERS) 0]
set mode   $::env(ECO_MODE)
set check  $::env(ECO_CHECK)
set tag    ${check}_${corner}_$mode
set sdc    [expr {$mode eq "shift" ? $::env(SHIFT_SDC) : $::env(SDC)}]
set report_file $report_dir/eco1.txt
set start [clock seconds]

# Ideal clocks until the parasitics are in, as in the release's repair
set ::clock_tree_built 0
read_db $build_dir/$::env(ECO_INPUT).odb
read_sdc $sdc
set_layer_parasitics
set_flow_dont_use
set block [ord::get_db_block]

# Routed nets take the extraction, and nets that repair changes its
# placement estimate
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 $::env(ROUTE_ADJUST_M2)
set_global_routing_layer_adjustment M3 $::env(ROUTE_ADJUST_M3)
set_global_routing_layer_adjustment M4-M7 0.25
estimate_parasitics -placement
read_spef -corner $corner $build_dir/$::env(ECO_SPEF)
set ::clock_tree_built 1
read_sdc $sdc
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
}
write_slack_table $report_file $tag

# ------------------------------------------------------------------
#  Held cells and nets
# ------------------------------------------------------------------

# Every cell and net of the release is held, except the registers whose
# D nets are new; scan flops are on the don't-use list, so those are
# never resized.
proc read_names {path} {
    set source [open $path]
    set names [dict create]
    foreach name [split [read $source] \n] {
        if {$name ne ""} {
            dict set names $name 1
        }
    }
    close $source
    return $names
}
set held_cells [read_names $build_dir/eco1_held_cells.txt]
set held_nets [read_names $build_dir/eco1_held_nets.txt]
foreach inst [$block getInsts] {
    if {[dict exists $held_cells [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
foreach net [$block getNets] {
    if {[dict exists $held_nets [$net getName]]} {
        $net setDoNotTouch 1
    }
}

# Wires of every net that repair may change are detached before repair
# and attached again after it to each net that kept its pins and cells.
# On the routed database, repair's cell swaps stopped in the global
# router's database callbacks (run r20), and with a global route in
# first its estimate asked for trees that the router had not built
# (RSZ-0074, run r21). The edit stage, whose new nets have no wires yet,
# repairs cleanly. Their extracted parasitics stay in the timer.
set detached [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && ![dict exists $held_nets [$net getName]]
        && [$net getWire] ne "NULL"} {
        set wire [$net getWire]
        $wire detach
        dict set detached [$net getName] $wire
    }
}
puts "wires detached for repair: [dict size $detached]"

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

set before_cells [dict create]
foreach inst [$block getInsts] {
    dict set before_cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
set before_nets [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        dict set before_nets [$net getName] [net_pins $net]
    }
}

# ------------------------------------------------------------------
#  Repair
# ------------------------------------------------------------------

# Buffer removal is skipped: with the global route in, its slew
# estimate asked the router for trees of routed nets that it had not
# routed (RSZ-0074, run r21), and without it, it crashed (run r20)
if {$check eq "setup"} {
    repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -max_passes $::env(ECO_SETUP_PASSES) \
        -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
} else {
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent 5 \
        -max_passes $::env(ECO_SETUP_PASSES) -skip_pin_swap -skip_gate_cloning
}

# Cells that were there before stay put; the new and resized ones move,
# clear of the rows under low clock wiring (eco/clock_keepout.py)
proc eco_keepout {x1 y1 x2 y2} {
    global block blockages
    lappend blockages [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
}
set blockages {}
source $::env(ECO_KEEPOUTS)
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before_cells $name] && [lindex [dict get $before_cells $name] 1] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
}
check_placement -verbose

# ------------------------------------------------------------------
#  Changed nets
# ------------------------------------------------------------------

set changed_cells 0
set nets [dict create]
set cell_list [open $build_dir/eco1_round_cells.txt a]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_cells $name] || [dict get $before_cells $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
        incr changed_cells
        puts $cell_list $name
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set nets [$net getName] 1
            }
        }
    }
}
close $cell_list
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] ni {POWER GROUND} &&
        (![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net])} {
        dict set nets $name 1
    }
}
set list [open $build_dir/eco1_round_nets.txt a]
foreach name [dict keys $nets] {
    puts $list $name
}
close $list

foreach name [dict keys $nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set reattached 0
dict for {name wire} $detached {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![dict exists $nets $name]} {
        $wire attach $net
        incr reattached
    } else {
        odb::dbWire_destroy $wire
    }
}
puts "wires attached again: $reattached of [dict size $detached]"

# Slack after repair, before the global route takes over the estimate
write_slack_table $report_file "$tag+"

# Guides of the whole design, as in the edit stage
global_route -congestion_report_file $report_dir/$::env(ECO_OUTPUT)_congestion.rpt
write_guides $build_dir/$::env(ECO_OUTPUT).guide

foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}
global_connect
save_checkpoint $::env(ECO_OUTPUT) $build_dir/$::env(ECO_OUTPUT).guide

set report [open $report_file a]
puts $report [format "%-28s %10d" "$tag changed cells" $changed_cells]
puts $report [format "%-28s %10d" "$tag changed nets" [dict size $nets]]
puts $report ""
close $report
puts "repair $tag: [expr {[clock seconds] - $start}] s"
