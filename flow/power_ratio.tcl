# ==================================================================
#  power_ratio.tcl  Idle and full-load standard-cell power
# ==================================================================

source [file dirname [info script]]/common.tcl

set odb_file      $::env(OWN_ODB)
set power_dir     $::env(POWER_DIR)
set scope         $::env(POWER_SCOPE)
set ratio_max     $::env(POWER_RATIO_MAX)
set annotated_min $::env(POWER_ANNOTATED_MIN)
set corner        [string toupper $::env(CORNERS)]

read_db $odb_file
read_sdc $::env(SDC)
set_layer_parasitics
set block [ord::get_db_block]
set stage [file rootname [file tail $odb_file]]

# ------------------------------------------------------------------
#  Parasitics
# ------------------------------------------------------------------

# A routed database is extracted with the kit's rules, into the power
# folder so that the flow's own SPEF is left alone.
if {[[$block findNet clk_core] getWire] ne "NULL"} {
    set spef $power_dir/$stage.spef
    if {![file exists $spef] || [file mtime $spef] < [file mtime $odb_file]} {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
        write_spef $spef
    }
    read_spef $spef
    set parasitics extracted
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics estimated
}

# ------------------------------------------------------------------
#  Pins that an activity can annotate
# ------------------------------------------------------------------

set pin_count 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        incr pin_count
    }
}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
            incr pin_count
        }
    }
}

# ------------------------------------------------------------------
#  Power of each activity
# ------------------------------------------------------------------

# Both traces come from the same netlist and bench, so the second read
# overwrites every pin that the first one set.
set report [open $power_dir/power_$stage.txt w]
set header [format "%-10s %10s %10s %10s %10s %10s %10s %9s" activity \
                "cells mW" "seq mW" "comb mW" "clock mW" "leak mW" "macro mW" annotated]
set design "$stage netlist, $parasitics parasitics, $corner"
set counted "standard cells only (internal, switching and leakage, clock tree included), macros and pads left out"
foreach channel [list $report stdout] {
    puts $channel "POWER design $design"
    puts $channel "POWER counted $counted"
    puts $channel $header
}
set failed 0
foreach activity {workload idle} {
    set saif $power_dir/$activity.saif
    if {![file exists $saif]} {
        puts "POWER FAIL no activity file $saif"
        exit 1
    }
    sta::redirect_string_begin
    read_saif -scope $scope $saif
    set text [sta::redirect_string_end]
    if {![regexp {Annotated (\d+) pin activities} $text -> annotated]} {
        puts "POWER FAIL read_saif of $saif: $text"
        exit 1
    }

    set result [sta::design_power [sta::cmd_scene]]
    lassign [lrange $result  0  3] - - total_leakage total
    set sequential    [lindex $result  7]
    set combinational [lindex $result 11]
    set clock         [lindex $result 15]
    lassign [lrange $result 16 19] - - macro_leakage macro
    set pad           [lindex $result 23]
    set cells   [expr {1e3 * ($total - $macro - $pad)}]
    set leakage [expr {1e3 * ($total_leakage - $macro_leakage)}]
    set covered [expr {100.0 * $annotated / $pin_count}]
    dict set power $activity $cells

    set line [format "%-10s %10.3f %10.3f %10.3f %10.3f %10.3f %10.3f %8.1f%%" $activity $cells \
                  [expr {1e3 * $sequential}] [expr {1e3 * $combinational}] [expr {1e3 * $clock}] \
                  $leakage [expr {1e3 * $macro}] $covered]
    puts $report $line
    puts $line
    puts [format "FIGURE %s_cell_power_mw %.4f" $activity $cells]
    if {$covered < $annotated_min} {
        puts [format "POWER FAIL %s annotates %.1f %% of %d pins, below %s %%" \
                  $activity $covered $pin_count $annotated_min]
        set failed 1
    }
}
close $report

# ------------------------------------------------------------------
#  Ratio
# ------------------------------------------------------------------

if {$failed} {
    exit 1
}
if {[dict get $power workload] <= 0.0} {
    puts "POWER FAIL no full-load power"
    exit 1
}
set ratio [expr {[dict get $power idle] / [dict get $power workload]}]
puts [format "FIGURE idle_power_ratio %.4f" $ratio]
set verdict [expr {$ratio > $ratio_max ? "FAIL" : "PASS"}]
set line [format "POWER %s %s: idle over full-load power, standard cells only, %.3f mW / %.3f mW = %.4f, limit %s" \
              $verdict $design [dict get $power idle] [dict get $power workload] $ratio $ratio_max]
set report [open $power_dir/power_$stage.txt a]
puts $report $line
close $report
puts $line
if {$verdict ne "PASS"} {
    exit 1
}
