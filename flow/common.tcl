# ==================================================================
#  common.tcl  Libraries, layers and helpers for every stage
# ==================================================================

set flow_dir     [file dirname [info script]]
set platform_dir $::env(PLATFORM_DIR)
set lib_dir      $platform_dir/lib/NLDM
set lef_dir      $platform_dir/lef
set build_dir    $::env(BUILD_DIR)
set report_dir   $build_dir/reports
file mkdir $report_dir

set_thread_count $::env(THREADS)

# Kit noise: output-pin timing groups, pins moved onto the die edge, and
# M5 straps that end half over a macro's outer supply bar.
suppress_message STA 1212
suppress_message PPL 70
suppress_message PDN 110

# ------------------------------------------------------------------
#  Corners and Liberty
# ------------------------------------------------------------------

# SS comes first, so it sets the units and drives setup repair. A stage
# may load fewer corners through CORNERS.
set corners {}
foreach corner $::env(CORNERS) {
    dict set corners $corner [string toupper $corner]
}
define_corners {*}[dict keys $corners]

set macro_masters {fakeram_256x64 fakeregfile_128x64}

dict for {corner tag} $corners {
    foreach vt {L R SL} {
        foreach group {AO_%_#_nldm_211120.lib.gz INVBUF_%_#_nldm_220122.lib.gz
                       OA_%_#_nldm_211120.lib.gz SIMPLE_%_#_nldm_211120.lib.gz
                       SEQ_%_#_nldm_220123.lib} {
            set name [string map [list % ${vt}VT # $tag] $group]
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_$name
        }
    }
    # The SRAM views have one corner only and serve all three. OpenSTA
    # takes a library name once, so later corners read a renamed copy.
    foreach macro $macro_masters {
        set view $lib_dir/$macro.lib
        if {$corner ne [lindex $::env(CORNERS) 0]} {
            set source [open $view]
            set text [read $source]
            close $source
            set view $build_dir/lib/${macro}_$corner.lib
            file mkdir [file dirname $view]
            set copy [open $view w]
            puts -nonewline $copy [regsub {library\s*\(\s*\w+\s*\)} $text "library (${macro}_$corner)"]
            close $copy
        }
        read_liberty -corner $corner $view
    }
}

# ------------------------------------------------------------------
#  LEF
# ------------------------------------------------------------------

proc read_physical {} {
    global lef_dir macro_masters
    read_lef $lef_dir/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro $macro_masters {
        read_lef $lef_dir/$macro.lef
    }
}

# ------------------------------------------------------------------
#  Layer RC
# ------------------------------------------------------------------

proc set_layer_parasitics {} {
    global platform_dir
    source $platform_dir/setRC.tcl
    # The kit leaves M8 and M9 without resistance, which stops the grid
    # analysis. Values from the extraction rules.
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3

    # Signal wire fitted to extraction
    # Over the 83,402 signal nets of the routed r10 design at SS, the
    # kit's 32.3 ohm/um and 0.173 fF/um read setup 83 ps optimistic on
    # the 200 worst endpoints. Routes run 4 to 8% longer than their
    # Steiner trees and carry more coupling per um, and vias add
    # resistance that the estimate leaves out.
    set_wire_rc -signal -resistance 4.25e-2 -capacitance 1.88e-1
}

# ------------------------------------------------------------------
#  Helpers
# ------------------------------------------------------------------

# Cells that repair and the tree may never pick
proc set_flow_dont_use {} {
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DHL* DLL*}
}

proc open_checkpoint {name} {
    global build_dir
    read_db $build_dir/$name.odb
    read_sdc $::env(SDC)
    set_layer_parasitics
    set_flow_dont_use
}

# Each checkpoint's fingerprint goes into the session's log and the
# build's record (flow/fingerprint.sh): the SHA-256 of the database
# written as DEF, with any further files of the stage. The database
# file itself is no fingerprint, since two writes of one design can
# differ in a few bytes of bookkeeping that no result shows.
proc fingerprint_files {stage args} {
    global build_dir flow_dir
    puts [exec $flow_dir/fingerprint.sh $build_dir/fingerprints.txt $stage {*}$args]
}

proc fingerprint {stage args} {
    global build_dir
    set dir $build_dir/fingerprints
    file mkdir $dir
    write_def $dir/$stage.def
    fingerprint_files $stage $dir/$stage.def {*}$args
}

proc save_checkpoint {name args} {
    global build_dir
    write_db $build_dir/$name.odb
    fingerprint $name {*}$args
}

proc microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Instances whose master has one of the given names, in natural order
proc find_macros {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [list [$inst getName] $inst]
        }
    }
    set ordered {}
    foreach pair [lsort -dictionary -index 0 $found] {
        lappend ordered [lindex $pair 1]
    }
    return $ordered
}

# Ports whose name matches a glob, in natural order of name and bit
proc find_ports {pattern} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {[string match $pattern $name] && [$bterm getSigType] ni {POWER GROUND}} {
            lappend found $name
        }
    }
    return [lsort -dictionary $found]
}

# Spread pins along one die edge between two coordinates (um), on the
# layer's tracks, in the order given.
proc spread_pins {pins edge start end layer} {
    set count [llength $pins]
    if {$count == 0} { return }
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set grid [$block findTrackGrid $tech_layer]
    set pitch [microns [$tech_layer getPitch]]
    if {$edge in {west east}} {
        set offset [microns [lindex [$grid getGridY] 0]]
    } else {
        set offset [microns [lindex [$grid getGridX] 0]]
    }
    set step [expr {($end - $start) / double($count)}]
    if {$step < 2 * $pitch} {
        utl::error FLW 1 "[llength $pins] pins do not fit on $edge between $start and $end um"
    }
    set width [microns [$tech_layer getWidth]]
    set length [expr {4 * $width}]
    set index 0
    foreach pin $pins {
        set along [expr {$start + ($index + 0.5) * $step}]
        set along [expr {$offset + round(($along - $offset) / $pitch) * $pitch}]
        switch $edge {
            west  { set location [list [microns [$die xMin]] $along] }
            east  { set location [list [microns [$die xMax]] $along] }
            south { set location [list $along [microns [$die yMin]]] }
            north { set location [list $along [microns [$die yMax]]] }
        }
        if {$edge in {west east}} {
            set size [list $length $width]
        } else {
            set size [list $width $length]
        }
        place_pin -pin_name $pin -layer $layer -location $location \
            -pin_size $size -force_to_die_boundary
        incr index
    }
}
