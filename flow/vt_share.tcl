# ==================================================================
#  vt_share.tcl  Cell count by threshold flavour
# ==================================================================

set odb_file $::env(OWN_ODB)
set slvt_max $::env(SLVT_MAX_PCT)
if {![file exists $odb_file]} {
    puts "VT FAIL no database at $odb_file"
    exit 1
}
read_db $odb_file

# ------------------------------------------------------------------
#  Count
# ------------------------------------------------------------------

# Taps, fill and decap carry no logic and macros no flavour, so they
# are counted apart and left out of the share.
set count [dict create SLVT 0 LVT 0 RVT 0 tap 0 fill 0 macro 0 unknown 0]
set unknown {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[$master isBlock]} {
        set kind macro
    } elseif {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* $name]} {
        set kind tap
    } elseif {[$master isFiller] || [regexp {^(FILLER|DECAP)} $name]} {
        set kind fill
    } elseif {[string match *_SL $name]} {
        set kind SLVT
    } elseif {[string match *_L $name]} {
        set kind LVT
    } elseif {[string match *_R $name]} {
        set kind RVT
    } else {
        set kind unknown
        lappend unknown $name
    }
    dict incr count $kind
}

set logic [expr {[dict get $count SLVT] + [dict get $count LVT] + [dict get $count RVT]}]
if {$logic == 0} {
    puts "VT FAIL no standard cells in $odb_file"
    exit 1
}

# ------------------------------------------------------------------
#  Report
# ------------------------------------------------------------------

puts "database $odb_file"
puts [format "%-8s %8s %8s" flavour cells share]
foreach kind {SLVT LVT RVT} {
    puts [format "%-8s %8d %7.1f%%" $kind [dict get $count $kind] \
              [expr {100.0 * [dict get $count $kind] / $logic}]]
}
foreach kind {tap fill macro} {
    puts [format "%-8s %8d" $kind [dict get $count $kind]]
}

set share [expr {100.0 * [dict get $count SLVT] / $logic}]
puts [format "FIGURE slvt_share_pct %.2f" $share]

if {[dict get $count unknown] > 0} {
    puts "VT FAIL [dict get $count unknown] cells of no known flavour: [lrange [lsort -unique $unknown] 0 9]"
    exit 1
}
if {$share > $slvt_max} {
    puts [format "VT FAIL SLVT share %.2f %% above %s %%" $share $slvt_max]
    exit 1
}
puts [format "VT PASS SLVT share %.2f %% within %s %%" $share $slvt_max]
