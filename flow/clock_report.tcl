# ==================================================================
#  clock_report.tcl  Clock skew, insertion and slew against targets
# ==================================================================

# One corner and one mode a session, so that no generated clock takes
# its latency from another corner.
source [file dirname [info script]]/common.tcl

set corner [lindex $::env(CORNERS) 0]
set mode   $::env(CLOCK_MODE)
set stage  $::env(CLOCK_STAGE)
set sdc    $::env([string toupper $mode]_SDC)

set ::clock_tree_built 1
read_db $build_dir/$stage.odb
read_sdc $sdc
set_layer_parasitics
set block [ord::get_db_block]

# ------------------------------------------------------------------
#  Parasitics
# ------------------------------------------------------------------

# A routed database is extracted once; every later session of the same
# database reads the SPEF. Before routing, wires are estimated.
if {[[$block findNet clk_core] getWire] ne "NULL"} {
    set spef $build_dir/$stage.spef
    if {![file exists $spef] || [file mtime $spef] < [file mtime $build_dir/$stage.odb]} {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
        write_spef $spef
    }
    read_spef $spef
    set parasitics "extracted"
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "estimated"
}

# ------------------------------------------------------------------
#  Targets
# ------------------------------------------------------------------

set skew_limit       $::env(SKEW_TARGET)
set crossing_limit   $::env(CROSSING_SKEW)
set slew_limit       $::env(CLOCK_SLEW_MAX)
set latency_limit    [dict create clk_core $::env(CORE_LATENCY_MAX) \
                          clk_div2 $::env(DIVIDED_LATENCY_MAX) \
                          clk_div4 $::env(DIVIDED_LATENCY_MAX)]

# The clock-path transition limit of the SDC, where it sets one
set tree_slew_limit ""
set constraints [open $sdc]
foreach line [split [read $constraints] \n] {
    if {[regexp {^\s*set_max_transition\s+(\S+)\s.*-clock_path} $line -> value]} {
        set tree_slew_limit $value
    }
}
close $constraints

# ------------------------------------------------------------------
#  Sinks
# ------------------------------------------------------------------

# Register clock pins and every SRAM clock pin, by clock
set sinks [dict create]
foreach pin [get_pins -hierarchical * -filter "is_clock==1"] {
    set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
    if {![get_property $pin is_register_clock] && ![$master isBlock]} {
        continue
    }
    foreach clock [get_property $pin clocks] {
        dict lappend sinks [get_name $clock] $pin
    }
}

proc arrival {pin} {
    return [get_property $pin arrival_max_rise]
}

set failures {}
set table {}
lappend table [format "%-6s %-6s %-10s %7s %9s %9s %9s %9s  %s" corner mode clock sinks \
                   "min ps" "max ps" "skew ps" "slew ps" result]

foreach clock [lsort [dict keys $sinks]] {
    set arrivals {}
    set slew 0.0
    set latest_pin ""
    foreach pin [dict get $sinks $clock] {
        set value [arrival $pin]
        if {$value eq "" || $value > 1e9} {
            continue
        }
        if {![llength $arrivals] || $value > [tcl::mathfunc::max {*}$arrivals]} {
            set latest_pin [get_full_name $pin]
        }
        lappend arrivals $value
        set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
    if {![llength $arrivals]} {
        continue
    }
    set earliest [tcl::mathfunc::min {*}$arrivals]
    set latest [tcl::mathfunc::max {*}$arrivals]
    set skew [expr {$latest - $earliest}]
    set missed {}
    if {$skew > $skew_limit} {
        lappend missed "skew > $skew_limit"
    }
    if {[dict exists $latency_limit $clock] && $latest > [dict get $latency_limit $clock]} {
        lappend missed "insertion > [dict get $latency_limit $clock]"
    }
    if {$corner eq "tt" && $slew > $slew_limit} {
        lappend missed "clock-pin slew > $slew_limit"
    }
    set result [expr {[llength $missed] ? "MISSED [join $missed {, }]" : "met"}]
    if {[llength $missed]} {
        lappend failures "$clock: [join $missed {, }]; latest sink $latest_pin"
    }
    lappend table [format "%-6s %-6s %-10s %7d %9.1f %9.1f %9.1f %9.1f  %s" $corner $mode $clock \
                       [llength $arrivals] $earliest $latest $skew $slew $result]
}

# ------------------------------------------------------------------
#  Crossings
# ------------------------------------------------------------------

# Launch and capture clock pins of every path between clk_core and the
# divided clocks; skew is taken on each path, and the spread over all
# of their pins is shown beside it.
if {$mode eq "func"} {
    set worst_path_skew 0.0
    set crossing_pins {}
    set pairs {}
    set worst_pair ""
    foreach {from to} {clk_core {clk_div2 clk_div4} {clk_div2 clk_div4} clk_core} {
        set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] \
                       -path_delay max -group_path_count 1000000 -endpoint_path_count 8]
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
            lappend pairs [list $launch $capture]
        }
    }

    # Arrivals only once every path is read: a timing update between
    # two reads leaves the remaining path objects dangling.
    foreach pair [lsort -unique $pairs] {
        lassign $pair launch capture
        set skew [expr {abs([arrival $launch] - [arrival $capture])}]
        lappend crossing_pins $launch $capture
        if {$skew > $worst_path_skew} {
            set worst_path_skew $skew
            set worst_pair "[get_full_name $launch] to [get_full_name $capture]"
        }
    }
    set arrivals [lmap pin [lsort -unique $crossing_pins] {arrival $pin}]
    if {[llength $arrivals]} {
        set earliest [tcl::mathfunc::min {*}$arrivals]
        set latest [tcl::mathfunc::max {*}$arrivals]
        set result met
        if {$worst_path_skew > $crossing_limit} {
            set result "MISSED path skew > $crossing_limit"
            lappend failures "crossings: path skew [format %.1f $worst_path_skew] ps, $worst_pair"
        }
        lappend table [format "%-6s %-6s %-10s %7d %9.1f %9.1f %9.1f %9s  %s" $corner $mode crossing \
                           [llength $arrivals] $earliest $latest $worst_path_skew - $result]
        lappend table [format "%-6s %-6s %-10s %7s %9s %9s %9.1f %9s  %s" $corner $mode "" "" "" "" \
                           [expr {$latest - $earliest}] - "spread of the crossing pins"]
    }
}

# ------------------------------------------------------------------
#  Clock tree slew
# ------------------------------------------------------------------

# Every pin of the clock network, where the SDC limits the clock path
if {$tree_slew_limit ne ""} {
    set worst 0.0
    set worst_pin ""
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        foreach iterm [$net getITerms] {
            set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            set slew [get_property $pin slew_max]
            if {$slew ne "" && $slew > $worst} {
                set worst $slew
                set worst_pin [get_full_name $pin]
            }
        }
    }
    set result met
    if {$worst > $tree_slew_limit} {
        set result "MISSED tree slew > $tree_slew_limit"
        lappend failures "tree slew [format %.1f $worst] ps at $worst_pin"
    }
    lappend table [format "%-6s %-6s %-10s %7s %9s %9s %9s %9.1f  %s" $corner $mode tree "" "" "" "" \
                       $worst $result]
}

# ------------------------------------------------------------------
#  Result
# ------------------------------------------------------------------

set report [open $report_dir/clock_${mode}_$corner.txt w]
puts $report "$stage.odb, $parasitics parasitics, rising arrivals with derates"
foreach line $table {
    puts $report $line
}
foreach failure $failures {
    puts $report "missed: $failure"
}
close $report
exec cat $report_dir/clock_${mode}_$corner.txt >@ stdout

if {[llength $failures]} {
    exit 1
}
