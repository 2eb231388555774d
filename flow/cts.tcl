# ==================================================================
#  cts.tcl  Clock trees, crossing balance and timing repair
# ==================================================================

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/stage_reports.tcl

open_checkpoint scan
set block [ord::get_db_block]
set start [clock seconds]

set_routing_layers -signal M2-M7 -clock M4-M7

# The platform's clock wire is an average of 51 ohm/um; the trees are
# routed on M4 to M7, so they are sized with M5 (19 ohm/um).
set_wire_rc -clock -layer M5

set report_file $report_dir/cts.txt
file delete $report_file

# ------------------------------------------------------------------
#  Root structure
# ------------------------------------------------------------------

# Scan muxes, root gate, divider gates and bypass muxes sit next to the
# clock pins at the south edge, with the divider counter beside them.
set root_cells {}
set divider_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^u_clocks\.u_(core_mux|root_gate|div2_gate|div4_gate|div2_mux|div4_mux|reg_mux)\.u_(icg|ao|inv)$} $name]} {
        lappend root_cells $inst
    } elseif {[string match u_clocks.* $name]} {
        lappend divider_cells $inst
    }
}
if {[llength $root_cells] != 11} {
    utl::error FLW 20 "expected 11 root clock cells, found [llength $root_cells]"
}

# Every root cell is SLVT
foreach inst $root_cells {
    set master [[$inst getMaster] getName]
    if {![string match *_SL $master]} {
        set fast [[ord::get_db] findMaster [regsub {_[A-Z]+$} $master _SL]]
        $inst swapMaster $fast
        puts "root cell [$inst getName]: $master to [$fast getName]"
    }
}

# The root gate drives the core tree and the divider taps. At x2 its
# output slew was 100 ps at SS, which cost the first tree stage 60 ps.
set root_gate [$block findInst u_clocks.u_root_gate.u_icg]
$root_gate swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]

# Leaf gates in SLVT, like the tree buffers
set leaf_gates {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master] && $inst ni $root_cells} {
        lappend leaf_gates $inst
        if {$master ne "ICGx2_ASAP7_75t_SL"} {
            $inst swapMaster [[ord::get_db] findMaster ICGx2_ASAP7_75t_SL]
        }
    }
}
puts "leaf clock gates: [llength $leaf_gates]"

# Wake register and any inverter between it and the root gate's enable
set wake_cells {}
set net [[$root_gate findITerm ENA] getNet]
while {1} {
    set driver [[$net getFirstOutput] getInst]
    lappend wake_cells $driver
    set driver_master [[$driver getMaster] getName]
    if {[regexp {^(SDF|DFF)} $driver_master]} {
        break
    }
    if {![regexp {^(INV|BUF)} $driver_master]} {
        utl::error FLW 22 "root gate enable driven by $driver_master, not a register"
    }
    set net [[$driver findITerm A] getNet]
}
set wake_register [lindex $wake_cells end]
puts "wake register [$wake_register getName]"

set pin_x {}
foreach port {clk_core clk_reg scan_clk} {
    set box [[$block findBTerm $port] getBBox]
    lappend pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
}
set root_x [expr {round([tcl::mathop::+ {*}$pin_x] / 3.0)}]
set root_y [expr {[[$block getCoreArea] yMin] + [dbu 1.0]}]
foreach inst [concat $root_cells $divider_cells $wake_cells] {
    $inst setPlacementStatus PLACED
    $inst setLocation $root_x $root_y
}
detailed_placement
foreach inst $root_cells {
    $inst setPlacementStatus FIRM
    puts [format "root cell %-32s %-22s at %7.2f %6.2f" [$inst getName] \
              [[$inst getMaster] getName] {*}[lmap v [$inst getLocation] {microns $v}]]
}

# ------------------------------------------------------------------
#  SRAM clock pins
# ------------------------------------------------------------------

# The builder puts macro pins on a tree of their own, clocked well apart
# from the registers. They are taken off the clock nets here and hung on
# the register trees once those are built.
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || ![$iterm isInputSignal]} {
            continue
        }
        lappend macro_clock_pins [list $iterm [$net getName]]
        $iterm disconnect
    }
}
puts "SRAM clock pins off the tree: [llength $macro_clock_pins]"

# ------------------------------------------------------------------
#  Root taps
# ------------------------------------------------------------------

# The divider gates and bypass muxes take the gated clock straight from
# the root gate. Left on its net, the tree builder would clock them at
# the leaf level of clk_core and the divided trees would start there.
# They are taken off for the build and put back on the root net after.
set root_taps {}
foreach pin {u_div2_gate.u_icg/CLK u_div4_gate.u_icg/CLK u_div2_mux.u_ao/A1 u_div4_mux.u_ao/A1} {
    set iterm [$block findITerm u_clocks.$pin]
    lappend root_taps $iterm
    $iterm disconnect
}

# The wake register sets the root gate's enable, so it is clocked beside
# the root gate and off the balanced tree. Left on the free-running net,
# it was balanced to the gated tree and clocked 360 ps after the gate.
set wake_clock [$wake_register findITerm CLK]
set free_net [$wake_clock getNet]
$wake_clock disconnect

# ------------------------------------------------------------------
#  Clock trees
# ------------------------------------------------------------------

# SLVT buffers throughout. In LVT the clk_core tree reached 386 ps at SS
# after routing, over the 350 ps that the port budgets assume, and SLVT
# takes about an eighth off every stage. Leaf clusters of at most 20
# sinks within 40 um keep the clock-pin slew near 30 ps at SS, half the
# sign-off limit.
# No non-default rule is applied, because repair after the tree stopped
# on one (ODB-0445).
# The builder ends its H-tree once a branch has at most 15 sinks, and
# those branch nets ran 100 to 150 um on M5 (up to 150 ps at SS). A fanout
# limit of 10 for the build alone gives one more level and shorter nets.
set_max_fanout 10 [current_design]
clock_tree_synthesis \
    -root_buf BUFx16f_ASAP7_75t_SL \
    -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
    -sink_clustering_enable \
    -sink_clustering_size 20 \
    -sink_clustering_max_diameter 40 \
    -apply_ndr none \
    -repair_clock_nets
puts "clock_tree_synthesis: [expr {[clock seconds] - $start}] s"
set_max_fanout 1000 [current_design]

set root_net [[$block findITerm u_clocks.u_root_gate.u_icg/GCLK] getNet]
foreach iterm $root_taps {
    $iterm connect $root_net
}
$wake_clock connect $free_net

# The builder gives the root gate, the only macro sink of the free-running
# net, a two-buffer tree of its own. The gate is moved onto the scan mux
# output and the buffers that fed it alone are removed.
set gate_clock [$root_gate findITerm CLK]
set net [$gate_clock getNet]
$gate_clock disconnect
$gate_clock connect $free_net
set removed 0
while {$net ne "NULL" && $net ne $free_net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    # Dummy loads from level balancing drive nothing
    foreach iterm $loads {
        set inst [$iterm getInst]
        if {[[$inst findITerm Y] getNet] eq "NULL"} {
            odb::dbInst_destroy $inst
            set loads [lsearch -all -inline -not -exact $loads $iterm]
        }
    }
    if {[llength $loads]} {
        break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        break
    }
    set inst [$driver getInst]
    set next [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
    incr removed
}
puts "root gate on [$free_net getName], $removed buffers removed"

# The bypass muxes (AO22x2) gave the divided trees a 110 ps slew at SS
# on the wire to their first buffer. Each gets a repeater beside it.
foreach mux {div2_mux div4_mux} {
    set net [[$block findITerm u_clocks.u_$mux.u_ao/Y] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
    insert_buffer -net [$net getName] -load_pins [get_pins $loads] -buffer_cell BUFx16f_ASAP7_75t_SL \
        -location [list [microns $root_x] [microns [expr {$root_y + [dbu 2.0]}]]] \
        -buffer_name ${mux}_repeater -net_name ${mux}_repeater_net
}

# Sequential loads of a clock net
proc drives_registers {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]
            && [regexp {^(SDF|DFF|ASYNC_DFF)} [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

# Leaf buffers of the tree below a root net, without crossing any gate
proc leaf_buffers {root_net} {
    set leaves {}
    set pending [list $root_net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} {
                continue
            }
            # Dummy loads from level balancing drive nothing
            set out_net [[$inst findITerm Y] getNet]
            if {$out_net eq "NULL"} {
                continue
            }
            if {[drives_registers $out_net]} {
                lappend leaves $inst
            }
            lappend pending $out_net
        }
    }
    return $leaves
}

# Each SRAM gets a buffer of its own at the leaf level of its clock's
# tree, fed from the net that feeds the nearest leaf buffer. No leaf
# gate drives an SRAM clock pin.
set pins_by_macro [dict create]
foreach entry $macro_clock_pins {
    lassign $entry iterm root_net
    dict lappend pins_by_macro "[[$iterm getInst] getName] $root_net" $iterm
}
set leaves_by_root [dict create]
dict for {key iterms} $pins_by_macro {
    lassign $key macro_name root_net
    if {![dict exists $leaves_by_root $root_net]} {
        dict set leaves_by_root $root_net [leaf_buffers [$block findNet $root_net]]
    }
    set box [[lindex $iterms 0] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest ""
    set best 1e18
    foreach leaf [dict get $leaves_by_root $root_net] {
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best} {
            set best $distance
            set nearest $leaf
        }
    }
    if {$nearest eq ""} {
        utl::error FLW 21 "no leaf buffer on $root_net for $macro_name"
    }
    # Fed one level above the leaf buffers. At the leaf level the SRAM
    # clock pins came 20 to 40 ps after every register of their tree
    # (run r12), which set both the crossing window and the scan_clk
    # skew in shift.
    set feed [[$nearest findITerm A] getNet]
    set parent [[$feed getFirstOutput] getInst]
    if {[string match BUF* [[$parent getMaster] getName]]} {
        set feed [[$parent findITerm A] getNet]
    }
    set pin_names {}
    foreach iterm $iterms {
        $iterm connect $feed
        lappend pin_names "$macro_name/[[$iterm getMTerm] getName]"
    }
    # Just outside the pin edge, where the halo leaves rows free
    set macro [$block findInst $macro_name]
    set macro_box [$macro getBBox]
    if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
        set buffer_x [expr {[$macro_box xMin] - [dbu 2.0]}]
    } else {
        set buffer_x [expr {[$macro_box xMax] + [dbu 2.0]}]
    }
    set buffer_name [string map {. _} $macro_name]_clkbuf
    insert_buffer -net [$feed getName] -load_pins [get_pins $pin_names] \
        -buffer_cell BUFx12f_ASAP7_75t_SL -location [list [microns $buffer_x] [microns $pin_y]] \
        -buffer_name $buffer_name -net_name ${buffer_name}_net
    puts "$macro_name: [llength $pin_names] clock pins on $buffer_name, fed beside [$nearest getName]"
}

# ------------------------------------------------------------------
#  Propagated clocks
# ------------------------------------------------------------------

# Port budgets count from the mean register arrival once the tree is
# built. The constraints pick that reference register when read, so the
# wires are estimated first.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement

report_clock_latency > $report_dir/cts_latency_built.txt

# ------------------------------------------------------------------
#  Free-running sinks
# ------------------------------------------------------------------

# Register clock pins reached from a net through buffers alone
proc buffered_sinks {root_net} {
    set sinks [dict create]
    set pending [list $root_net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(SDF|DFF|ASYNC_DFF)} $master]} {
                dict set sinks [$inst getName] 1
            } elseif {[string match BUF* $master] && [[$inst findITerm Y] getNet] ne "NULL"} {
                lappend pending [[$inst findITerm Y] getNet]
            }
        }
    }
    return $sinks
}

# Mean clk_core arrival of the free-running sinks and of the gated ones
proc core_mean_arrivals {free_sinks wake_name} {
    set free {}
    set gated {}
    foreach pin [get_pins -of_objects [get_cells -hierarchical *] -filter "is_register_clock==1"] {
        if {[lsearch -exact [get_full_name [get_property $pin clocks]] clk_core] < 0} {
            continue
        }
        set name [[[sta::sta_to_db_pin $pin] getInst] getName]
        if {$name eq $wake_name} {
            continue
        }
        if {[dict exists $free_sinks $name]} {
            lappend free [get_property $pin arrival_max_rise]
        } else {
            lappend gated [get_property $pin arrival_max_rise]
        }
    }
    return [list [expr {[tcl::mathop::+ {*}$free] / [llength $free]}] \
                [expr {[tcl::mathop::+ {*}$gated] / [llength $gated]}]]
}

# The builder delayed the free-running registers to match the gated tree
# including the root gate's own two buffers. With those gone, the delay
# chain is shortened a stage at a time until the means agree within 15 ps.
set free_sinks [buffered_sinks $free_net]
for {set pass 0} {$pass < 6} {incr pass} {
    lassign [core_mean_arrivals $free_sinks [$wake_register getName]] free_mean gated_mean
    puts [format "free-running sinks %d, mean %.1f ps against gated %.1f ps" \
              [dict size $free_sinks] $free_mean $gated_mean]
    if {$free_mean - $gated_mean < 15.0} {
        break
    }
    set stage ""
    foreach iterm [$free_net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
            set stage $inst
        }
    }
    if {$stage eq ""} {
        break
    }
    set out_net [[$stage findITerm Y] getNet]
    set loads {}
    foreach iterm [$out_net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        break
    }
    [lindex $loads 0] disconnect
    [lindex $loads 0] connect $free_net
    puts "free-running delay stage [$stage getName] removed"
    odb::dbInst_destroy $stage
    odb::dbNet_destroy $out_net
    estimate_parasitics -placement
}

# ------------------------------------------------------------------
#  clk_div4 alignment
# ------------------------------------------------------------------

# The clk_div4 tree has 213 sinks and came out 110 ps ahead of the gated
# core tree, past the crossing window. Its root is delayed by buffer
# stages beside the root until its mean is within 15 ps of the core mean.
proc clock_mean {clock_name} {
    set total 0.0
    set count 0
    foreach pin [get_pins -of_objects [get_cells -hierarchical *] -filter "is_register_clock==1"] {
        if {[lsearch -exact [get_full_name [get_property $pin clocks]] $clock_name] >= 0} {
            set total [expr {$total + [get_property $pin arrival_max_rise]}]
            incr count
        }
    }
    return [expr {$total / $count}]
}

# insert_buffer numbers its names, so the repeater is found by its net
set repeater ""
foreach iterm [[[$block findITerm u_clocks.u_div4_mux.u_ao/Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
        set repeater [$iterm getInst]
    }
}
set div4_stages 0
for {set pass 0} {$pass < 12} {incr pass} {
    set div4_mean [clock_mean clk_div4]
    puts [format "clk_div4 mean %.1f ps against core %.1f ps" $div4_mean $gated_mean]
    if {$gated_mean - $div4_mean < 15.0} {
        break
    }
    set net [[$repeater findITerm Y] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
    insert_buffer -net [$net getName] -load_pins [get_pins $loads] -buffer_cell BUFx12f_ASAP7_75t_L \
        -location [list [microns $root_x] [microns [expr {$root_y + [dbu 3.0]}]]] \
        -buffer_name div4_delay_$pass -net_name div4_delay_${pass}_net
    incr div4_stages
    estimate_parasitics -placement
}
puts "clk_div4 delay stages: $div4_stages"

# ------------------------------------------------------------------
#  clk_reg alignment
# ------------------------------------------------------------------

# clk_reg has few sinks, so its tree is short. In shift mode scan_clk
# reaches it through the register mux, and its chain's last register
# then launched onto scan_out 300 ps ahead of the other chains, which
# missed output hold and the port skew. Its 20 ns period leaves ample
# room, so its root is delayed to the core mean.
set reg_root [[$block findITerm u_clocks.u_reg_mux.u_ao/Y] getNet]
set reg_stages 0
for {set pass 0} {$pass < 24} {incr pass} {
    set reg_mean [clock_mean clk_reg]
    puts [format "clk_reg mean %.1f ps against core %.1f ps" $reg_mean $gated_mean]
    if {$gated_mean - $reg_mean < 15.0} {
        break
    }
    set loads {}
    foreach iterm [$reg_root getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
    insert_buffer -net [$reg_root getName] -load_pins [get_pins $loads] -buffer_cell BUFx12f_ASAP7_75t_L \
        -location [list [microns $root_x] [microns [expr {$root_y + [dbu 4.0]}]]] \
        -buffer_name reg_delay_$pass -net_name reg_delay_${pass}_net
    incr reg_stages
    estimate_parasitics -placement
}
puts "clk_reg delay stages: $reg_stages"

report_checks -through [get_pins u_clocks.u_root_gate.u_icg/ENA] -path_delay max -format full_clock_expanded \
    -digits 1 > $report_dir/cts_wake.txt

# ------------------------------------------------------------------
#  Crossing balance
# ------------------------------------------------------------------

# Clock pins of the clk_core registers and of the divided registers and
# SRAMs on the crossing paths, in both directions
proc crossing_clock_pins {} {
    set core {}
    set divided {}
    foreach {from to} {clk_core {clk_div2 clk_div4} {clk_div2 clk_div4} clk_core} {
        set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] \
                       -path_delay max -group_path_count 1000000 -endpoint_path_count 4]
        foreach path $paths {
            if {[catch {get_cells -of_objects [get_property $path startpoint]} launch_cell]} {
                continue
            }
            set launch [lindex [get_pins -of_objects $launch_cell -filter "is_register_clock==1"] 0]
            if {[catch {get_cells -of_objects [get_property $path endpoint]} capture_cell]} {
                continue
            }
            set capture [lindex [get_pins -of_objects $capture_cell -filter "is_register_clock==1"] 0]
            if {$launch eq "" || $capture eq ""} {
                continue
            }
            if {$from eq "clk_core"} {
                lappend core $launch
                lappend divided $capture
            } else {
                lappend divided $launch
                lappend core $capture
            }
        }
    }
    return [list [pins_by_name $core] [pins_by_name $divided]]
}

# Pins once each, in the order of their names. A pin's Tcl handle
# spells its address, so sorting the handles themselves gave an order
# that changed from run to run with the memory layout, and with it the
# order, names and placement of the crossing delay stages (run r17).
proc pins_by_name {pins} {
    set named [dict create]
    foreach pin $pins {
        dict set named [get_full_name $pin] $pin
    }
    return [lmap name [lsort [dict keys $named]] {dict get $named $name}]
}

proc clock_arrival {pin} {
    return [get_property $pin arrival_max_rise]
}

# clk_core is delayed at its crossing registers to lie within the window
# below the latest divided arrival on the crossings. A leaf gate that
# clocks a crossing register is delayed at its clock input, so that its
# group moves as one. The delay is a chain of LVT buffers, one stage a
# round, on the net feeding each group. The insertion limit of clk_core
# caps the chain.
set crossing_window   [expr {$::env(CROSSING_SKEW) - $::env(CROSSING_MARGIN)}]
set core_latency_max  $::env(CORE_LATENCY_MAX)
set delay_stages 0
for {set round 1} {$round <= $::env(CROSSING_ROUNDS)} {incr round} {
    lassign [crossing_clock_pins] core_pins divided_pins
    if {![llength $core_pins] || ![llength $divided_pins]} {
        break
    }
    set divided_arrivals [lmap pin $divided_pins {clock_arrival $pin}]
    set latest [tcl::mathfunc::max {*}$divided_arrivals]
    set earliest [tcl::mathfunc::min {*}$divided_arrivals]

    # Delay points, grouped by the net that feeds them
    set groups [dict create]
    set early 0
    foreach pin $core_pins {
        if {[get_full_name $pin] eq "[$wake_register getName]/CLK"
            || [lsearch -exact [get_full_name [get_property $pin clocks]] clk_core] < 0} {
            continue
        }
        set arrival [clock_arrival $pin]
        if {$arrival >= $latest - $crossing_window || $arrival >= $core_latency_max - $::env(CORE_LATENCY_MARGIN)} {
            continue
        }
        incr early
        set point $pin
        set driver [get_pins -of_objects [get_nets -of_objects $point] -filter "direction==output"]
        if {[llength $driver] && [string match ICG* [get_property [get_cells -of_objects $driver] ref_name]]} {
            set point [get_pins -of_objects [get_cells -of_objects $driver] -filter "lib_pin_name==CLK"]
        }
        dict set groups [get_full_name [get_nets -of_objects $point]] $point 1
    }
    puts [format "crossing round %d: divided %.1f to %.1f ps, %d of %d clk_core pins early, %d groups" \
              $round $earliest $latest $early [llength $core_pins] [dict size $groups]]
    if {![dict size $groups]} {
        break
    }
    set index 0
    dict for {net_name points} $groups {
        set pins [dict keys $points]
        set sum_x 0
        set sum_y 0
        foreach pin $pins {
            lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        set count [llength $pins]
        set name crossing_delay_${round}_$index
        insert_buffer -net $net_name -load_pins $pins -buffer_cell BUFx2_ASAP7_75t_L \
            -location [list [microns [expr {$sum_x / $count}]] [microns [expr {$sum_y / $count}]]] \
            -buffer_name $name -net_name ${name}_net
        incr index
        incr delay_stages
    }
    estimate_parasitics -placement
}
puts "crossing delay stages: $delay_stages"
detailed_placement
estimate_parasitics -placement

report_clock_latency > $report_dir/cts_latency_balanced.txt
write_slack_table $report_file tree
puts "crossing balance: [expr {[clock seconds] - $start}] s"

# ------------------------------------------------------------------
#  Wake register clock
# ------------------------------------------------------------------

# The wake register captures hit_valid, so sign-off holds its clock to
# within 5% of a period of the core registers' mean, like every port
# register. Clocked at the root it was 300 ps early and missed setup on
# hit_valid. Its output only has to reach the root gate's enable within
# the cycle, so its clock is delayed beside it to the gated tree's mean.
set wake_clock_pin "[$wake_register getName]/CLK"
lassign [$wake_register getLocation] wake_x wake_y
lassign [core_mean_arrivals $free_sinks [$wake_register getName]] free_mean gated_mean
set wake_stages 0
for {set pass 0} {$pass < 32} {incr pass} {
    set arrival [get_property [get_pins $wake_clock_pin] arrival_max_rise]
    puts [format "wake register clock %.1f ps against core %.1f ps" $arrival $gated_mean]
    if {$arrival >= $gated_mean - 20.0} {
        break
    }
    insert_buffer -net [[[$block findITerm $wake_clock_pin] getNet] getName] -load_pins [get_pins $wake_clock_pin] \
        -buffer_cell BUFx2_ASAP7_75t_L -location [list [microns $wake_x] [microns $wake_y]] \
        -buffer_name wake_clock_delay_$pass -net_name wake_clock_delay_${pass}_net
    incr wake_stages
    estimate_parasitics -placement
}
puts "wake clock delay stages: $wake_stages"

# ------------------------------------------------------------------
#  Scan path out of the wake register
# ------------------------------------------------------------------

# The wake register is clocked about 300 ps ahead of the core registers,
# and the next flop of its scan chain missed hold by that much, in shift
# mode as well. Hold repair left it at -150 ps, so its scan input is
# delayed by buffer stages here until hold is met at every corner.
set scan_load ""
foreach iterm [[[$wake_register findITerm QN] getNet] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
        set scan_load "[[$iterm getInst] getName]/SI"
    }
}
set scan_stages 0
while {$scan_load ne "" && $scan_stages < 16} {
    set worst ""
    foreach corner $::env(CORNERS) {
        set slack [get_property [find_timing_paths -scenes $corner -path_delay min -to [get_pins $scan_load]] slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    puts [format "wake register scan path: hold %.1f ps" $worst]
    if {$worst >= $::env(HOLD_MARGIN)} {
        break
    }
    insert_buffer -net [[[$block findITerm $scan_load] getNet] getName] -load_pins [get_pins $scan_load] \
        -buffer_cell BUFx2_ASAP7_75t_R -buffer_name wake_scan_delay_$scan_stages \
        -net_name wake_scan_delay_${scan_stages}_net
    incr scan_stages
    estimate_parasitics -placement
}

# ------------------------------------------------------------------
#  Timing repair
# ------------------------------------------------------------------

# Slew, capacitance and fanout first
# Without it the routed design started with 260 pins over the slew
# limit, the register port's read multiplexer among them.
repair_design
puts "repair_design: [expr {[clock seconds] - $start}] s"

# Setup and hold at SS alone. Hold at FF and in shift mode is repaired
# after this stage, one corner and mode a session (flow/hold.tcl),
# because with SS and FF loaded together a divided clock takes the SS
# latency up to its divider at FF as well. No passes skips a repair.
if {$::env(CTS_SETUP_PASSES) > 0} {
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns $::env(CTS_REPAIR_TNS) \
        -max_passes $::env(CTS_SETUP_PASSES)
    puts "repair_timing setup: [expr {[clock seconds] - $start}] s"
}

if {$::env(HOLD_PASSES) > 0} {
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT) \
        -max_passes $::env(HOLD_PASSES)
    puts "repair_timing hold: [expr {[clock seconds] - $start}] s"
}

# No optimize_mirroring here. It walks the nets in the order of a table
# keyed by their addresses before sorting them by length, so among nets
# of equal length its order, and which of two stacked buffers it
# mirrors, changed from run to run: 29,339 against 29,340 cells
# mirrored in two runs of this stage from one input, and 38 DEF lines
# apart with address randomization off as well (run r17). The global
# route's legalization resets the orientations it set in any case.
detailed_placement
check_placement -verbose
estimate_parasitics -placement

save_checkpoint cts_tree
puts "cts checkpoint: [expr {[clock seconds] - $start}] s"

# ------------------------------------------------------------------
#  Reports
# ------------------------------------------------------------------

write_slack_table $report_file repaired

set report [open $report_file a]
puts $report [format "%-28s %10d" "crossing delay stages" $delay_stages]
puts $report [format "%-28s %10d" "clk_div4 delay stages" $div4_stages]
puts $report [format "%-28s %10d" "clk_reg delay stages" $reg_stages]
puts $report [format "%-28s %10d" "wake scan delay stages" $scan_stages]
puts $report [format "%-28s %10d" "wake clock delay stages" $wake_stages]
puts $report [format "%-28s %10.1f" "wake register clock, ps" \
                  [get_property [get_pins "[$wake_register getName]/CLK"] arrival_max_rise]]
dict for {master count} [clock_cell_counts] {
    puts $report [format "%-28s %10d" "clock net drivers $master" $count]
}
puts $report ""
close $report

report_clock_latency > $report_dir/cts_latency.txt
report_clock_skew > $report_dir/cts_skew.txt
report_checks -path_delay max -group_path_count 5 -format end >> $report_file
report_checks -path_delay min -group_path_count 5 -format end >> $report_file
report_checks -path_delay max -fields {slew cap fanout} -digits 1 > $report_dir/cts_worst_path.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/cts_drv.txt
puts "cts total: [expr {[clock seconds] - $start}] s"
exec cat $report_file >@ stdout
