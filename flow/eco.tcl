# ==================================================================
#  eco.tcl  Slew, setup and hold repair at SS on the routed design
# ==================================================================

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/stage_reports.tcl

# The constraints pick each port budget's reference register from the
# clock arrivals at the moment they are read, so they are read first
# with ideal clocks and again once parasitics are in. Read before any
# parasitics, the reference in shift mode was 30 ps off sign-off's and
# the register port's hold misses went unrepaired (run r12).
set ::clock_tree_built 0
# Each round starts from the last routed database and its extraction
set round $::env(ECO_ROUND)
open_checkpoint $::env(ECO_INPUT)
set block [ord::get_db_block]
set start [clock seconds]

set report_file $report_dir/eco.txt
if {$round == 1} {
    file delete $report_file
}

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 $::env(ROUTE_ADJUST_M2)
set_global_routing_layer_adjustment M3 $::env(ROUTE_ADJUST_M3)
set_global_routing_layer_adjustment M4-M7 0.25

foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set report [open $report_file a]
puts $report "ECO round $round on $::env(ECO_INPUT)\n"
close $report
write_slack_table $report_file routed

# Cells before the edits, to find what moved, changed or is new
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

global_route -start_incremental

# ------------------------------------------------------------------
#  Port buffers
# ------------------------------------------------------------------

# Scan stitching joined some inputs straight to a flip-flop, which
# sign-off's port check does not allow. Each gets a buffer beside its pin.
set port_buffers 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND CLOCK}} {
        continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
        continue
    }
    set loads [get_pins -of_objects [get_nets [$net getName]] -filter "direction==input"]
    set direct 0
    foreach pin $loads {
        if {[regexp {^(SDF|DFF)} [get_property [get_cells -of_objects $pin] ref_name]]} {
            set direct 1
        }
    }
    if {!$direct} {
        continue
    }
    lassign [$bterm getFirstPinLocation] found x y
    insert_buffer -net [$net getName] -load_pins $loads -buffer_cell BUFx2_ASAP7_75t_R \
        -location [list [microns $x] [microns [expr {$y + [dbu 1.0]}]]] \
        -buffer_name port_buffer_${round}_$port_buffers -net_name port_buffer_${round}_${port_buffers}_net
    incr port_buffers
}
puts "port buffers: $port_buffers"

# ------------------------------------------------------------------
#  clk_core insertion
# ------------------------------------------------------------------

# The tree stage delays clk_core at its crossing registers by stages of
# ECO_LATENCY_FROM and caps a stage by the arrival at its input, so a
# stage can take its registers past the insertion limit. Each such
# stage that drives a clk_core register arriving later than
# CORE_LATENCY_MAX - ECO_LATENCY_MARGIN at SS becomes the stronger
# ECO_LATENCY_BUFFER, which keeps its place in the tree.
set latency_limit [expr {$::env(CORE_LATENCY_MAX) - $::env(ECO_LATENCY_MARGIN)}]
set late_drivers [dict create]
foreach pin [get_pins -hierarchical * -filter "is_register_clock==1"] {
    set core 0
    foreach clock [get_property $pin clocks] {
        if {[get_name $clock] eq "clk_core"} {
            set core 1
        }
    }
    if {!$core || [get_property $pin arrival_max_rise] <= $latency_limit} {
        continue
    }
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    if {[llength $driver] != 1} {
        continue
    }
    set cell [get_cells -of_objects $driver]
    if {[get_property $cell ref_name] eq $::env(ECO_LATENCY_FROM)} {
        dict set late_drivers [get_full_name $cell] 1
    }
}
set latency_stages 0
foreach name [lsort [dict keys $late_drivers]] {
    replace_cell [get_cells $name] $::env(ECO_LATENCY_BUFFER)
    incr latency_stages
}
puts "clk_core stages made stronger: $latency_stages"

# ------------------------------------------------------------------
#  Register port inputs in shift mode
# ------------------------------------------------------------------

# Fixed delay stages at each access register's D pin, ahead of the
# first round's hold repair, for shift hold on the register port's
# inputs. ECO_PORT_HOLD_STAGES is 0 in the release flow, whose shift
# sessions time those registers and size their stages.
set port_hold_stages 0
if {$round == 1} {
    foreach inst [$block getInsts] {
        if {![regexp {^u_regs\.access_(addr|wdata)\\\[} [$inst getName]]} {
            continue
        }
        set pin "[$inst getName]/D"
        for {set stage 0} {$stage < $::env(ECO_PORT_HOLD_STAGES)} {incr stage} {
            set iterm [$inst findITerm D]
            set name port_hold_$port_hold_stages
            insert_buffer -net [[$iterm getNet] getName] -load_pins [get_pins $pin] \
                -buffer_cell BUFx2_ASAP7_75t_R -buffer_name $name -net_name ${name}_net
            incr port_hold_stages
        }
    }
}
puts "register port hold stages: $port_hold_stages"

# ------------------------------------------------------------------
#  Repair
# ------------------------------------------------------------------

# At SS alone, in func. Hold at FF and in shift mode follows in
# sessions of their own (flow/hold.tcl). Only the touched nets are
# routed again, so the margins cover the wire-load estimate of the new
# cells' nets, not a new route of the design.
repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -max_passes $::env(ECO_SETUP_PASSES)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT) \
    -max_passes $::env(HOLD_PASSES)

# Hold repair left the paths from scan inputs to their chains' first
# flip-flops short by 20 ps (RSZ-0064). Each gets buffers ahead of its
# pin until it meets hold.
set hold_stages 0
set hold_pins {}
foreach path [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max 0] {
    set from [get_full_name [get_property $path startpoint]]
    set pin [get_property $path endpoint]
    if {[get_property $pin direction] eq "input" && ![string match */* $from]} {
        lappend hold_pins $pin
    }
}

# Pins first, because an edit leaves the path objects dangling
foreach pin $hold_pins {
    for {set stage 0} {$stage < 8} {incr stage} {
        set slack [get_property [find_timing_paths -path_delay min -to $pin] slack]
        if {$slack >= $::env(ECO_HOLD_MARGIN)} {
            break
        }
        set iterm [sta::sta_to_db_pin $pin]
        insert_buffer -net [[$iterm getNet] getName] -load_pins $pin -buffer_cell BUFx2_ASAP7_75t_R \
            -buffer_name hold_fix_${round}_$hold_stages -net_name hold_fix_${round}_${hold_stages}_net
        incr hold_stages
    }
}
puts "hold delay stages: $hold_stages"
puts "repair: [expr {[clock seconds] - $start}] s"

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

# Wires of every net on a cell that is new, resized or moved
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
        lappend changed $inst
    }
}
set touched [dict create]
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
puts "changed cells [llength $changed], nets touched [dict size $touched]"

global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt

set list [open $build_dir/eco_changed.txt w]
foreach inst $changed {
    puts $list [$inst getName]
}
close $list

save_checkpoint eco_ss

set report [open $report_file a]
puts $report [format "%-28s %10d" "port buffers" $port_buffers]
puts $report [format "%-28s %10d" "clk_core stages resized" $latency_stages]
puts $report [format "%-28s %10d" "hold delay stages" $hold_stages]
puts $report [format "%-28s %10d" "register port hold stages" $port_hold_stages]
puts $report [format "%-28s %10d" "changed cells" [llength $changed]]
puts $report [format "%-28s %10d" "nets touched" [dict size $touched]]
puts $report ""
close $report
write_slack_table $report_file ss_func+
puts "eco at SS: [expr {[clock seconds] - $start}] s"
