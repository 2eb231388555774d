# ==================================================================
#  stage_reports.tcl  Slack and clock summaries after placement
# ==================================================================

# Worst slack, total negative slack and failing endpoints of one check
# at one corner, in ps
proc slack_summary {corner delay} {
    set paths [find_timing_paths -scenes $corner -path_delay $delay \
                   -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
    set tns 0.0
    foreach path $paths {
        set tns [expr {$tns + [get_property $path slack]}]
    }
    # One path a group, so the worst is the least of them
    set wns ""
    foreach path [find_timing_paths -scenes $corner -path_delay $delay -group_path_count 1] {
        set slack [get_property $path slack]
        if {$wns eq "" || $slack < $wns} {
            set wns $slack
        }
    }
    if {$wns eq ""} {
        set wns 0.0
    }
    return [list $wns $tns [llength $paths]]
}

# One line a corner for setup and hold, to the file and the log
proc write_slack_table {file_name stage} {
    set report [open $file_name a]
    set header [format "%-8s %-6s %12s %14s %9s %12s %14s %9s" stage corner \
                    "setup WNS" "setup TNS" failing "hold WNS" "hold TNS" failing]
    puts $report $header
    puts $header
    foreach corner $::env(CORNERS) {
        lassign [slack_summary $corner max] setup_wns setup_tns setup_count
        lassign [slack_summary $corner min] hold_wns hold_tns hold_count
        set line [format "%-8s %-6s %12.1f %14.1f %9d %12.1f %14.1f %9d" $stage $corner \
                      $setup_wns $setup_tns $setup_count $hold_wns $hold_tns $hold_count]
        puts $report $line
        puts $line
    }
    puts $report ""
    close $report
}

# Instances of the clock network: buffers, inverters and gates that carry
# a clock, counted by master
proc clock_cell_counts {} {
    set counts [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        dict incr counts [[[$driver getInst] getMaster] getName]
    }
    return $counts
}
