# ==================================================================
#  check_floorplan.tcl  Floorplan and scan checks on a placed block
# ==================================================================

set odb_file build/flow/place.odb
if {[info exists ::env(CHECK_ODB)] && $::env(CHECK_ODB) ne ""} {
    set odb_file $::env(CHECK_ODB)
}
if {![file exists $odb_file]} {
    puts "FAIL  no database at $odb_file"
    exit 1
}
read_db $odb_file

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set scale [expr {double([$block getDbUnitsPerMicron])}]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# Targets
set utilization_min 0.50
set utilization_max 0.70
set orientations    {R0 MY}
set top_layer       M7

set failures 0
proc verdict {ok message} {
    global failures
    if {$ok} {
        puts "pass  $message"
    } else {
        puts "FAIL  $message"
        incr failures
    }
}

proc inside {inner outer} {
    expr {[$inner xMin] >= [$outer xMin] && [$inner yMin] >= [$outer yMin] &&
          [$inner xMax] <= [$outer xMax] && [$inner yMax] <= [$outer yMax]}
}

# ------------------------------------------------------------------
#  Utilization
# ------------------------------------------------------------------

set used 0.0
set macros {}
set flops {}
set taps 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        incr taps
    } elseif {[regexp {^(DFF|SDF)} [$master getName]]} {
        lappend flops $inst
    }
}
set utilization [expr {$used / ([$core dx] * double([$core dy]))}]
verdict [expr {$utilization >= $utilization_min && $utilization <= $utilization_max}] \
    [format "utilization %.1f %% within %.0f to %.0f %%" [expr {100 * $utilization}] \
         [expr {100 * $utilization_min}] [expr {100 * $utilization_max}]]
verdict [expr {$taps > 0}] "$taps tap cells"

# ------------------------------------------------------------------
#  Macros
# ------------------------------------------------------------------

verdict [expr {[llength $macros] == 20}] "[llength $macros] macros, 20 planned"
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    set halo [$inst getHalo]
    verdict [expr {[$inst isPlaced] && [inside $box $core]}] "$name inside the core"
    verdict [expr {$halo ne "NULL" && [$halo xMin] > 0 && [$halo yMin] > 0 &&
                   [$halo xMax] > 0 && [$halo yMax] > 0}] "$name has a keep-out"
    verdict [expr {[$inst getOrient] in $orientations}] "$name orientation [$inst getOrient]"
}
foreach first $macros {
    foreach second $macros {
        if {[$first getId] >= [$second getId]} { continue }
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
            [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            verdict 0 "[$first getName] overlaps [$second getName]"
        }
    }
}

# ------------------------------------------------------------------
#  Pins
# ------------------------------------------------------------------

set misplaced {}
set layer_misses {}
set pins 0
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} { continue }
    set name [$bterm getName]
    switch -glob $name {
        hit_*    { set side west }
        m_axis_* { set side east }
        default  { set side south }
    }
    set bpins [$bterm getBPins]
    if {![llength $bpins]} {
        lappend misplaced $name
        continue
    }
    foreach bpin $bpins {
        foreach box [$bpin getBoxes] {
            incr pins
            switch $side {
                west  { set ok [expr {[$box xMin] == [$die xMin]}] }
                east  { set ok [expr {[$box xMax] == [$die xMax]}] }
                south { set ok [expr {[$box yMin] == [$die yMin]}] }
            }
            if {!$ok} { lappend misplaced $name }
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                lappend layer_misses $name
            }
        }
    }
}
verdict [expr {[llength $misplaced] == 0}] \
    "pin sides, hit_* west, m_axis_* east, others south ([llength $misplaced] of $pins off) [lrange $misplaced 0 9]"
verdict [expr {[llength $layer_misses] == 0}] "pins on $top_layer or below [lrange $layer_misses 0 9]"

# ------------------------------------------------------------------
#  Routing limit
# ------------------------------------------------------------------

set max_level [$block getMaxRoutingLayer]
verdict [expr {$max_level == $top_level}] "routing layer limit set to $top_layer (level $max_level)"

# ------------------------------------------------------------------
#  Scan
# ------------------------------------------------------------------

set plain {}
foreach inst $flops {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        lappend plain "[$inst getName] ([[$inst getMaster] getName])"
    }
}
verdict [expr {[llength $flops] > 0 && [llength $plain] == 0}] \
    "[llength $flops] flops, [llength $plain] not SDFH [lrange $plain 0 4]"

# ------------------------------------------------------------------
#  Verdict
# ------------------------------------------------------------------

if {$failures} {
    puts "check_floorplan: $failures failed on $odb_file"
    exit 1
}
puts "check_floorplan: all passed on $odb_file"
exit 0
