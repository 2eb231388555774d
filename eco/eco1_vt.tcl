# ==================================================================
#  eco1_vt.tcl  Threshold-voltage swaps of held cells on the routed ECO
# ==================================================================
#
# Repair works on the new cells and nets only, so a release path that a
# new load slowed, or a held net whose new route is longer than the
# release's, stays as it is: in run r21 two release paths from
# hit_valid[0] into the wake unit missed setup at SS by 3.4 ps, since a
# tap loaded one of their nets, and held drivers of rerouted nets broke
# the slew limit. A held cell on such a path, or driving such a net,
# takes the SLVT cell of the same function and size. Its footprint and
# pins are the same, so no wire changes and no cell moves; only its
# master does.

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/stage_reports.tcl

set output $::env(ECO_OUTPUT)
set report_file $report_dir/eco1.txt
set margin $::env(ECO_VT_MARGIN)
set start [clock seconds]

set ::clock_tree_built 0
read_db $build_dir/$::env(ECO_INPUT).odb
read_sdc $::env(SDC)
set_layer_parasitics
read_spef $build_dir/$::env(ECO_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set block [ord::get_db_block]
write_slack_table $report_file ${output}_before

set held [dict create]
set source [open $build_dir/eco1_held_cells.txt]
foreach name [split [read $source] \n] {
    if {$name ne ""} {
        dict set held $name 1
    }
}
close $source

# The SLVT twin of a held combinational cell that drives no clock net
# and is no hold buffer, or NULL
proc slvt_twin {inst} {
    global held
    # Hold buffers of the release keep their delay
    if {![dict exists $held [$inst getName]] || [regexp {^(hold|port_hold|hold_fix)} [$inst getName]]} {
        return NULL
    }
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF|ICG|DHL|DLL|TAP|FILL|TIE)} $master]
        || ![regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> base]} {
        return NULL
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return NULL
        }
    }
    return [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
}

set swapped {}
proc swap {inst} {
    global swapped
    set twin [slvt_twin $inst]
    if {$twin eq "NULL"} {
        return 0
    }
    lappend swapped "[$inst getName] [[$inst getMaster] getName] [$twin getName]"
    $inst swapMaster $twin
    return 1
}

# ------------------------------------------------------------------
#  Setup: held cells on paths below the margin
# ------------------------------------------------------------------

for {set pass 0} {$pass < 10} {incr pass} {
    set cells {}
    foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $margin] {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] eq "output" && [get_property $pin is_port] == 0} {
                lappend cells [get_full_name [get_cells -of_objects $pin]]
            }
        }
    }
    set count 0
    foreach name [lsort -unique $cells] {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} {
            incr count [swap $inst]
        }
    }
    puts "setup pass $pass: $count cells swapped"
    if {$count == 0} {
        break
    }
}

# ------------------------------------------------------------------
#  Slew: held drivers of nets over the limit
# ------------------------------------------------------------------

for {set pass 0} {$pass < 3} {incr pass} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set count 0
    foreach line [split $text \n] {
        if {![regexp {^(\S+/\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
            continue
        }
        set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal]} {
                incr count [swap [$driver getInst]]
            }
        }
    }
    puts "slew pass $pass: $count cells swapped"
    if {$count == 0} {
        break
    }
}

write_slack_table $report_file $output
report_checks -path_delay max -sort_by_slack -group_path_count 3 -fields {fanout cap slew} \
    > $report_dir/${output}_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${output}_drv.txt

set list [open $build_dir/${output}_cells.txt w]
puts $list [join $swapped \n]
close $list
set report [open $report_file a]
puts $report [format "%-28s %10d" "$output held cells to SLVT" [llength $swapped]]
puts $report ""
close $report
save_checkpoint $output $build_dir/${output}_cells.txt
puts "threshold-voltage swaps: [expr {[clock seconds] - $start}] s"
