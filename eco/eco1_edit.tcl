# ==================================================================
#  eco1_edit.tcl  Cone copy, sweep and placement on the release
# ==================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/stage_reports.tcl

set ::clock_tree_built 1
read_db $::env(ECO_START)
read_sdc $::env(SDC)
set_layer_parasitics
set_flow_dont_use
set block [ord::get_db_block]
set start [clock seconds]
set report_file $report_dir/eco1.txt
file delete $report_file

# Fill goes back in at the end, around the new cells
remove_fillers

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 $::env(ROUTE_ADJUST_M2)
set_global_routing_layer_adjustment M3 $::env(ROUTE_ADJUST_M3)
set_global_routing_layer_adjustment M4-M7 0.25

# Start state: every cell's place, status and master, every net's pins
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [$inst getLocation] [$inst getPlacementStatus] [[$inst getMaster] getName]]
}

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

set start_nets [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        dict set start_nets [$net getName] [net_pins $net]
    }
}

# ------------------------------------------------------------------
#  Cone copy
# ------------------------------------------------------------------

# The edit list (eco/cones.py) names database nets and registers as
# the database spells them, and new cells and nets by the ECO's prefix.
set touched [dict create]
set new_cells {}

proc eco_cell {name master} {
    global block new_cells
    set found [[ord::get_db] findMaster $master]
    if {$found eq "NULL"} {
        utl::error ECO 1 "no master $master"
    }
    lappend new_cells [odb::dbInst_create $block $found $name]
}

proc eco_net {name} {
    global block touched
    odb::dbNet_create $block $name
    dict set touched $name 1
}

proc find_net {name} {
    global block touched
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        utl::error ECO 2 "no net $name in the database"
    }
    dict set touched $name 1
    return $net
}

proc eco_connect {inst_name pin net_name} {
    global block
    set iterm [[$block findInst $inst_name] findITerm $pin]
    $iterm connect [find_net $net_name]
}

proc eco_register {inst_name pin net_name} {
    global block touched register_count registers
    set inst [$block findInst $inst_name]
    dict set registers $inst_name 1
    if {$inst eq "NULL"} {
        utl::error ECO 3 "no register $inst_name in the database"
    }
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    dict set touched [$old getName] 1
    $iterm disconnect
    $iterm connect [find_net $net_name]
    incr register_count
}

set register_count 0
set registers [dict create]
source $::env(ECO_EDITS)
puts "cells copied [llength $new_cells], registers rewired $register_count"

# ------------------------------------------------------------------
#  Dead gates
# ------------------------------------------------------------------

# A combinational cell whose outputs reach no input or port is removed,
# and so on back through its inputs. Registers, clock gates, macros and
# physical cells are never removed.
proc is_live {net} {
    if {[llength [$net getBTerms]] > 0} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return 1
        }
    }
    return 0
}

proc is_combinational {inst} {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [regexp {^(SDF|DFF|ICG|DHL|DLL|TAP|FILL|TIE)} [$master getName]]} {
        return 0
    }
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "OUTPUT"} {
            return 1
        }
    }
    return 0
}

set removed {}
set queue {}
dict for {name flag} $touched {
    set net [$block findNet $name]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend queue [[$iterm getInst] getName]
        }
    }
}
while {[llength $queue]} {
    set name [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![is_combinational $inst] || [string match $::env(ECO_PREFIX)_* $name]} {
        continue
    }
    set dead 1
    set inputs {}
    set outputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            if {[is_live $net]} {
                set dead 0
            }
            lappend outputs $net
        } else {
            lappend inputs $net
        }
    }
    if {!$dead} {
        continue
    }
    lappend removed $name
    odb::dbInst_destroy $inst
    foreach net $outputs {
        dict unset touched [$net getName]
        odb::dbNet_destroy $net
    }
    foreach net $inputs {
        dict set touched [$net getName] 1
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            dict unset touched [$net getName]
            odb::dbNet_destroy $net
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend queue [[$iterm getInst] getName]
            }
        }
    }
}
puts "dead cells removed [llength $removed]"

# ------------------------------------------------------------------
#  Placement of the new cells
# ------------------------------------------------------------------

# Each new cell starts at the mean of the cells it connects: the driver
# of a database net it reads, the registers it feeds and the new cells
# already placed. Every start cell is then locked for legalization.
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set placed [dict create]
for {set pass 0} {$pass < 8} {incr pass} {
    foreach inst $new_cells {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                set other_name [$other_inst getName]
                if {$other_inst eq $inst} {
                    continue
                }
                set is_new [string match $::env(ECO_PREFIX)_* $other_name]
                if {$is_new && [dict exists $placed $other_name]} {
                    lassign [dict get $placed $other_name] x y
                } elseif {!$is_new && ([$other isOutputSignal] || [$iterm isOutputSignal])} {
                    lassign [centre $other_inst] x y
                } else {
                    continue
                }
                lappend xs $x
                lappend ys $y
            }
        }
        if {[llength $xs]} {
            set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
            set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
            dict set placed [$inst getName] [list $x $y]
        }
    }
}
foreach inst $new_cells {
    if {![dict exists $placed [$inst getName]]} {
        utl::error ECO 4 "no place found for [$inst getName]"
    }
    lassign [dict get $placed [$inst getName]] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# A database net is matched through its buffers, so the edit list names
# the root of a buffer tree, and the new inputs stay on that root: it
# is the tree's earliest arrival. Moved to the buffer of the tree
# nearest to them, as run r20 did, the read-data cones read the address
# decode three held buffers later, 262 ps of the -141.5 ps path at SS.
proc driver_centre {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [centre [$iterm getInst]]
        }
    }
    set bterm [lindex [$net getBTerms] 0]
    lassign [$bterm getFirstPinLocation] found x y
    return [list $x $y]
}

# A database net is held with its driver, so a long wire from it to new
# inputs, or many new inputs on it, could never be repaired. Such inputs
# move to a new buffer beside the net's driver, whose net repair may
# then size and buffer.
set taps 0
set tap_loads [dict create]
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && $net ne "NULL" && ![string match $::env(ECO_PREFIX)_* [$net getName]]} {
            dict lappend tap_loads [$net getName] $iterm
        }
    }
}
set buffer_master [[ord::get_db] findMaster $::env(ECO_TAP_BUFFER)]
set tap_reach [dbu $::env(ECO_TAP_DISTANCE)]
dict for {name iterms} $tap_loads {
    set net [$block findNet $name]
    lassign [driver_centre $net] dx dy
    set far 0
    foreach iterm $iterms {
        lassign [centre [$iterm getInst]] x y
        if {abs($x - $dx) + abs($y - $dy) > $tap_reach} {
            set far 1
        }
    }
    if {[llength $iterms] < $::env(ECO_TAP_LOADS) && !$far} {
        continue
    }
    set tap_net [odb::dbNet_create $block $::env(ECO_PREFIX)_tap_net_$taps]
    set tap [odb::dbInst_create $block $buffer_master $::env(ECO_PREFIX)_tap_$taps]
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $tap_net
    }
    [$tap findITerm A] connect $net
    [$tap findITerm Y] connect $tap_net
    $tap setLocation $dx $dy
    $tap setPlacementStatus PLACED
    lappend new_cells $tap
    dict set touched [$tap_net getName] 1
    incr taps
}
puts "tap buffers: $taps"

# Rows under the clock nets' M2 wiring and M1 and M2 vias are kept
# free of new cells (eco/clock_keepout.py), since those wires stay
set keepouts {}
proc eco_keepout {x1 y1 x2 y2} {
    global keepouts
    lappend keepouts [list $x1 $y1 $x2 $y2]
}
source $::env(ECO_KEEPOUTS)

proc place_new_cells {} {
    global block start_cells keepouts
    set blockages {}
    foreach box $keepouts {
        lappend blockages [odb::dbBlockage_create $block {*}$box]
    }
    set statuses [dict create]
    foreach inst [$block getInsts] {
        if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            dict set statuses [$inst getName] $inst
        }
    }
    detailed_placement
    dict for {name inst} $statuses {
        $inst setPlacementStatus PLACED
    }
    foreach blockage $blockages {
        odb::dbBlockage_destroy $blockage
    }
    check_placement -verbose
}
place_new_cells

# ------------------------------------------------------------------
#  Repair of the new nets
# ------------------------------------------------------------------

# Start cells and the nets that kept their pins are held, so repair
# works on the copied cones and the nets that they load.
# The changed registers stay free, since repair buffers their new D
# nets, and are never resized because every scan flop is on the
# don't-use list. A database net that the cones read is held too, so it
# keeps its buffers and gains only the new loads. Left free, repair
# stopped on it, since it may not buffer ahead of a held load (RSZ-3006,
# run r21).
proc hold_start {} {
    global block start_cells start_nets registers
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $start_cells $name] && ![dict exists $registers $name]} {
            $inst setDoNotTouch 1
        }
    }
    foreach net [$block getNets] {
        if {[dict exists $start_nets [$net getName]]} {
            $net setDoNotTouch 1
        }
    }
}
hold_start

estimate_parasitics -placement
write_slack_table $report_file placed
report_checks -path_delay max -sort_by_slack -group_path_count 3 -fields {fanout cap slew} > $report_dir/eco1_placed_paths.txt
# The placement estimate read the routed setup 115 ps better than the
# extraction in run r20, where a tap net of 122 loads was left whole:
# the new nets get a fanout bound and a margin of their own here.
set_max_fanout $::env(ECO_MAX_FANOUT) [current_design]
repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(ECO_EDIT_SETUP_MARGIN) -max_passes $::env(ECO_SETUP_PASSES) -skip_pin_swap -skip_gate_cloning
place_new_cells
estimate_parasitics -placement
write_slack_table $report_file repaired

# ------------------------------------------------------------------
#  Changed nets and records
# ------------------------------------------------------------------

set added 0
set changed_nets {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {![dict exists $start_nets $name] || [dict get $start_nets $name] ne [net_pins $net]} {
        lappend changed_nets $name
    }
}
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]]} {
        incr added
    }
}
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name] && [lindex [dict get $start_cells $name] 0] ne [$inst getLocation]} {
        incr moved
    }
}

# Held for the repair rounds on the routed design
set list [open $build_dir/eco1_held_cells.txt w]
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        puts $list [$inst getName]
    }
}
close $list
set list [open $build_dir/eco1_held_nets.txt w]
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
        puts $list [$net getName]
    }
}
close $list
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}

# Old wires of the changed nets go, since they reach removed pins or
# miss new ones. The held database nets among them are listed first, for
# the guides along their old wiring below.
set list [open $build_dir/eco1_old_route_nets.txt w]
foreach name $changed_nets {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        if {[dict exists $start_nets $name]} {
            puts $list $name
        }
        odb::dbWire_destroy [$net getWire]
    }
}
close $list

# A global route of the whole design gives the changed nets guides that
# see the congestion of the held wiring, which the held-net router's
# scratch session, where that wiring is special, can't see. It is not
# incremental, since that crashed on the swept nets. A held database
# net's guides also take the corridor of its release wiring
# (eco/old_guides.py), whose tracks its lost wires free.
global_route -congestion_report_file $report_dir/eco1_congestion.rpt
write_guides $build_dir/eco1_edit_grt.guide
puts [exec python3 [file dirname [info script]]/old_guides.py --def $::env(ECO_START_DEF) \
    --nets $build_dir/eco1_old_route_nets.txt --guides $build_dir/eco1_edit_grt.guide \
    --out $build_dir/eco1_edit.guide]
read_guides $build_dir/eco1_edit.guide

set list [open $build_dir/eco1_nets.txt w]
puts $list [join [lsort $changed_nets] \n]
close $list
set list [open $build_dir/eco1_cells.txt w]
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]]} {
        puts $list [$inst getName]
    }
}
close $list
set list [open $build_dir/eco1_removed.txt w]
puts $list [join [lsort $removed] \n]
close $list

# Supply pins of the new cells, by the release's connection rules
global_connect

write_def $build_dir/eco1_edit.def
save_checkpoint eco1_edit $build_dir/eco1_nets.txt $build_dir/eco1_edit.guide

set report [open $report_file a]
puts $report [format "%-28s %10d" "registers rewired" $register_count]
puts $report [format "%-28s %10d" "cells copied" [expr {[llength $new_cells] - $taps}]]
puts $report [format "%-28s %10d" "tap buffers" $taps]
puts $report [format "%-28s %10d" "cells added" $added]
puts $report [format "%-28s %10d" "cells removed" [llength $removed]]
puts $report [format "%-28s %10d" "start cells moved" $moved]
puts $report [format "%-28s %10d" "nets changed" [llength $changed_nets]]
puts $report ""
close $report
puts "edit: [expr {[clock seconds] - $start}] s"
exec cat $report_file >@ stdout
