# ==================================================================
#  floorplan.tcl  Outline, macros, pins, taps and power grid
# ==================================================================

source [file dirname [info script]]/common.tcl

read_physical
read_verilog $::env(NETLIST)
link_design hacc
read_sdc $::env(SDC)
set_layer_parasitics

set block [ord::get_db_block]

# ------------------------------------------------------------------
#  Outline
# ------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# The die is 3:2 and its height a multiple of 2.16 um, the common step
# of the rows (0.27 um) and the M4 tracks (0.048 um). The core margin is
# one such step, so macros flush with the core edge have every M4 pin on
# a track.
set core_util   $::env(CORE_UTIL)
set core_margin 2.16
set step        2.16
if {$::env(DIE_SIZE) ne ""} {
    lassign $::env(DIE_SIZE) die_width die_height
} else {
    # Height h from (1.5 h - 2 m) (h - 2 m) = core area, m the margin
    set core_target [expr {($cell_area + $macro_area) / $core_util}]
    set linear   [expr {5.0 * $core_margin}]
    set constant [expr {4.0 * $core_margin * $core_margin - $core_target}]
    set height [expr {($linear + sqrt($linear * $linear - 6.0 * $constant)) / 3.0}]
    set die_height [expr {round($height / $step) * $step}]
    set die_width  [expr {1.5 * $die_height}]
}
set core_width  [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]

puts "Outline"
puts [format "  %-22s %10.1f um2" "standard cells" $cell_area]
puts [format "  %-22s %10.1f um2" "macros" $macro_area]
puts [format "  %-22s %10.2f x %.2f um" "die" $die_width $die_height]
puts [format "  %-22s %10.2f x %.2f um" "core" $core_width $core_height]
puts [format "  %-22s %10.1f %%" "utilization" [expr {100 * $utilization}]]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
                    [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]

# ------------------------------------------------------------------
#  Macros
# ------------------------------------------------------------------

# Every macro has its pins on the west edge. A pair stands with the
# first flipped (MY) and the second upright, so their pins face each
# other across the pair's channel.
proc place_pair {macros x y channel} {
    set first  [lindex $macros 0]
    set second [lindex $macros 1]
    set width  [microns [[$first getMaster] getWidth]]
    place_macro -macro_name [$first getName] -location [list $x $y] \
        -orientation MY -exact
    place_macro -macro_name [$second getName] \
        -location [list [expr {$x + $width + $channel}] $y] -orientation R0 -exact
    foreach inst $macros {
        $inst setPlacementStatus FIRM
    }
}

proc snap_site {x} {
    global core_x0
    return [expr {$core_x0 + round(($x - $core_x0) / 0.054) * 0.054}]
}

# Correction tables
# Two pairs at the north-west and south-west corners, lanes in order
set tables [find_macros fakeram_256x64]
if {[llength $tables] != 4} {
    utl::error FLW 2 "expected 4 fakeram_256x64 tables, found [llength $tables]"
}
set table_width   16.72
set table_height  42.0
set table_channel $::env(TABLE_CHANNEL)
place_pair [lrange $tables 0 1] $core_x0 [expr {$core_y1 - $table_height}] $table_channel
place_pair [lrange $tables 2 3] $core_x0 $core_y0 $table_channel
set table_east [expr {$core_x0 + 2 * $table_width + $table_channel}]

# Histogram banks
# Four pairs along the south edge and four along the north edge of the
# east part, back to back between pairs. The first pair's channel is
# centred on the die, where the clock pins and root are, and the last
# bank is flush with the east edge.
set banks [find_macros fakeregfile_128x64]
if {[llength $banks] != 16} {
    utl::error FLW 3 "expected 16 fakeregfile_128x64 banks, found [llength $banks]"
}
set bank_width   8.36
set bank_height  33.6
set die_centre   [expr {$die_width / 2.0}]
set bank_channel [expr {($core_x1 - $die_centre - 7 * $bank_width) / 3.5}]
set bank_channel [expr {floor($bank_channel / 0.054) * 0.054}]
set bank_west    [snap_site [expr {$core_x1 - 8 * $bank_width - 4 * $bank_channel}]]
if {$bank_channel < 8.0} {
    utl::warn FLW 4 [format "bank channel of %.2f um is narrow" $bank_channel]
}
set pair_pitch [expr {2 * $bank_width + $bank_channel}]
foreach {row y} [list 0 $core_y0 1 [expr {$core_y1 - $bank_height}]] {
    for {set pair 0} {$pair < 4} {incr pair} {
        set first [expr {8 * $row + 2 * $pair}]
        place_pair [lrange $banks $first [expr {$first + 1}]] \
            [expr {$bank_west + $pair * $pair_pitch}] $y $bank_channel
    }
}
puts [format "  %-22s %10.2f um" "table channel" $table_channel]
puts [format "  %-22s %10.2f um" "bank channel" $bank_channel]
puts [format "  %-22s %10.2f um" "bank row from x" $bank_west]

# Keep-out
# Rows stop short of each macro by the halo, which keeps its pin edge
# free for escape routing and the hold buffers on its inputs.
set halo $::env(MACRO_HALO)
foreach inst [concat $tables $banks] {
    odb::dbBox_create $inst [dbu $halo] [dbu $halo] [dbu $halo] [dbu $halo]
}

# ------------------------------------------------------------------
#  Pins
# ------------------------------------------------------------------

# Hit links, west edge between the table pairs
# Link 0 is northmost, next to its table, and each link's word runs
# upwards from bit 0.
set link_pins {}
for {set link 3} {$link >= 0} {incr link -1} {
    for {set bit 0} {$bit < 64} {incr bit} {
        lappend link_pins "hit_data\[[expr {64 * $link + $bit}]\]"
    }
    lappend link_pins "hit_valid\[$link\]" "hit_ready\[$link\]"
}
spread_pins $link_pins west \
    [expr {$core_y0 + $table_height + $halo}] [expr {$core_y1 - $table_height - $halo}] M4

# Readout stream, middle of the east edge
set stream_pins [concat [find_ports m_axis_tdata*] [find_ports m_axis_tuser*] \
                     m_axis_tlast m_axis_tvalid m_axis_tready]
set die_middle [expr {$die_height / 2.0}]
set stream_span [expr {0.4 * [llength $stream_pins]}]
spread_pins $stream_pins east \
    [expr {$die_middle - $stream_span / 2}] [expr {$die_middle + $stream_span / 2}] M4

# Clock pins at the centre of the south edge, clk_core in the middle
spread_pins {clk_reg clk_core scan_clk} south \
    [expr {$die_centre - 1.5}] [expr {$die_centre + 1.5}] M5

# Register, reset and scan pins, south edge between tables and banks
set south_pins [concat [find_ports reg_addr*] [find_ports reg_wdata*] \
                    reg_we reg_req reg_ack [find_ports reg_rdata*] \
                    rst_reg_n rst_core_n scan_mode scan_en \
                    [find_ports scan_in*] [find_ports scan_out*]]
spread_pins $south_pins south [expr {$table_east + $halo + 1.0}] [expr {$bank_west - $halo - 1.0}] M5

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    utl::error FLW 5 "ports without a pin: $unplaced"
}

# ------------------------------------------------------------------
#  Taps
# ------------------------------------------------------------------

# 25 um between taps in a row, alternating between rows, so no cell is
# more than 30 um from a tap. Rows beside macros end in a tap.
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $halo -halo_width_y $halo

# ------------------------------------------------------------------
#  Power grid
# ------------------------------------------------------------------

source [file dirname [info script]]/pdn.tcl

# ------------------------------------------------------------------
#  Tie cells
# ------------------------------------------------------------------

# One tie cell for each load, so constants need no long wires. This runs
# ahead of the scan swap, whose shared shift-input tie lasts only until
# the chains are stitched.
set tie_ports {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match TIEHI* $master]} {
        dict set tie_ports $master H
    } elseif {[string match TIELO* $master]} {
        dict set tie_ports $master L
    }
}
dict for {master port} $tie_ports {
    set library [get_name [get_property [lindex [get_lib_cells $master] 0] library]]
    repair_tie_fanout -separation 1.0 $library/$master/$port
}

# ------------------------------------------------------------------
#  Scan flops
# ------------------------------------------------------------------

if {[file exists $::env(SCAN_SWAP)]} {
    source $::env(SCAN_SWAP)
    global_connect
} else {
    utl::warn FLW 6 "no scan swap script at $::env(SCAN_SWAP), flops stay plain"
}

report_design_area
save_checkpoint floorplan
write_def $build_dir/floorplan.def
