# ==================================================================
#  utilization.tcl  Cell, tap and macro area over the core
# ==================================================================

set odb_file $::env(OWN_ODB)
set util_min $::env(UTIL_MIN_PCT)
set util_max $::env(UTIL_MAX_PCT)
if {![file exists $odb_file]} {
    puts "UTIL FAIL no database at $odb_file"
    exit 1
}
read_db $odb_file

set block [ord::get_db_block]
set scale [expr {double([$block getDbUnitsPerMicron])}]
set core  [$block getCoreArea]
set core_area [expr {[$core dx] / $scale * [$core dy] / $scale}]

# ------------------------------------------------------------------
#  Areas
# ------------------------------------------------------------------

# Fill and decap are reported but not counted: after filling they
# would take the figure to 100 %.
set area [dict create cells 0.0 taps 0.0 macros 0.0 fill 0.0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[$master isBlock]} {
        set kind macros
    } elseif {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* $name]} {
        set kind taps
    } elseif {[$master isFiller] || [regexp {^(FILLER|DECAP)} $name]} {
        set kind fill
    } else {
        set kind cells
    }
    dict set area $kind [expr {[dict get $area $kind] +
                               [$master getWidth] / $scale * [$master getHeight] / $scale}]
}

set used [expr {[dict get $area cells] + [dict get $area taps] + [dict get $area macros]}]
set utilization [expr {100.0 * $used / $core_area}]

# ------------------------------------------------------------------
#  Report
# ------------------------------------------------------------------

puts "database $odb_file"
puts [format "%-8s %12s %8s" part "area um2" "of core"]
foreach kind {cells taps macros fill} {
    puts [format "%-8s %12.1f %7.1f%%" $kind [dict get $area $kind] \
              [expr {100.0 * [dict get $area $kind] / $core_area}]]
}
puts [format "%-8s %12.1f" core $core_area]
puts [format "FIGURE utilization_pct %.2f" $utilization]

# Below the band the core is larger than the block plan needs; above
# it the 20 macros leave too few tracks between them to route.
if {$utilization < $util_min || $utilization > $util_max} {
    puts [format "UTIL FAIL utilization %.2f %% outside %s to %s %%" $utilization $util_min $util_max]
    exit 1
}
puts [format "UTIL PASS utilization %.2f %% within %s to %s %%" $utilization $util_min $util_max]
