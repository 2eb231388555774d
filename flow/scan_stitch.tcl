# ==================================================================
#  scan_stitch.tcl  Scan chain stitching by domain and location
# ==================================================================

source [file dirname [info script]]/common.tcl

open_checkpoint place
set block [ord::get_db_block]
set start [clock seconds]
set db [ord::get_db]

set chain_count 16
set chain_limit 1500

# ------------------------------------------------------------------
#  Helpers
# ------------------------------------------------------------------

proc fail {message} {
    puts "scan_stitch: ERROR $message"
    exit 1
}

proc signal_iterms {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend found $iterm
        }
    }
    return $found
}

proc driver_of {net} {
    foreach iterm [signal_iterms $net] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Signal inputs of an instance, as ITerms
proc inputs_of {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend found $iterm
        }
    }
    return $found
}

proc is_scan_flop {inst} {
    set master [$inst getMaster]
    expr {[$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL"
          && [$master findMTerm QN] ne "NULL" && [$master findMTerm CLK] ne "NULL"}
}

proc is_tie {inst} {
    regexp {^TIE(LO|HI)} [[$inst getMaster] getName]
}

# The clock input of a cell on a clock path: a gate's CLK, or the only
# input of a buffer or inverter. Anything else ends the trace.
proc clock_input {inst} {
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL"} {
        return $clock
    }
    set inputs [inputs_of $inst]
    if {[llength $inputs] == 1} {
        return [lindex $inputs 0]
    }
    return NULL
}

proc location_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Order {x y name} items in bands, alternating direction in each band,
# from the bottom band up or from the top band down.
proc serpentine {items upward row_height} {
    set count [llength $items]
    if {$count == 0} {
        return {}
    }
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set x_span [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], $row_height)}]
    set y_min  [tcl::mathfunc::min {*}$ys]
    set y_span [expr {max([tcl::mathfunc::max {*}$ys] - $y_min, $row_height)}]

    set band [expr {max($row_height, sqrt(2.0 * $x_span * $y_span / $count))}]
    set bands [dict create]
    foreach item $items {
        dict lappend bands [expr {int(([lindex $item 1] - $y_min) / $band)}] $item
    }
    set keys [lsort -integer [dict keys $bands]]
    if {!$upward} {
        set keys [lreverse $keys]
    }

    set ordered {}
    set forward 1
    foreach key $keys {
        set members [lsort -integer -index 0 [dict get $bands $key]]
        if {!$forward} {
            set members [lreverse $members]
        }
        foreach item $members {
            lappend ordered [lindex $item 2]
        }
        set forward [expr {!$forward}]
    }
    return $ordered
}

# ------------------------------------------------------------------
#  Domain roots
# ------------------------------------------------------------------

set root_patterns {
    core_gated  *u_clocks.u_root_gate.u_icg
    clk_div2    *u_clocks.u_div2_mux.*
    clk_div4    *u_clocks.u_div4_mux.*
    clk_reg     *u_clocks.u_reg_mux.*
    core_free   *u_clocks.u_core_mux.*
}
set domains [dict keys $root_patterns]

set root_domain [dict create]
dict for {domain pattern} $root_patterns {
    set matched 0
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]]} {
            dict set root_domain [$inst getName] $domain
            incr matched
        }
    }
    if {$matched == 0} {
        fail "no clock root instance matches $pattern"
    }
}

# ------------------------------------------------------------------
#  Scan flops and their domains
# ------------------------------------------------------------------

set net_domain [dict create]
proc trace_domain {flop} {
    global root_domain net_domain
    set net [[$flop findITerm CLK] getNet]
    set visited {}
    while {$net ne "NULL"} {
        set name [$net getName]
        if {[dict exists $net_domain $name]} {
            set domain [dict get $net_domain $name]
            break
        }
        if {$name in $visited} {
            set domain ""
            break
        }
        lappend visited $name
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            set domain ""
            break
        }
        set inst [$driver getInst]
        if {[dict exists $root_domain [$inst getName]]} {
            set domain [dict get $root_domain [$inst getName]]
            break
        }
        set input [clock_input $inst]
        if {$input eq "NULL"} {
            set domain ""
            break
        }
        set net [$input getNet]
    }
    if {$net eq "NULL"} {
        set domain ""
    }
    foreach name $visited {
        dict set net_domain $name $domain
    }
    return $domain
}

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set flops [dict create]
foreach domain $domains {
    dict set flops $domain {}
}
set flop_total 0
set untraced 0
set old_si_nets [dict create]
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} {
        continue
    }
    incr flop_total
    set domain [trace_domain $inst]
    if {$domain eq ""} {
        puts "scan_stitch: no clock root for [$inst getName]"
        incr untraced
        continue
    }
    set si_net [[$inst findITerm SI] getNet]
    if {$si_net ne "NULL" && ![dict exists $old_si_nets [$si_net getName]]} {
        set driver [driver_of $si_net]
        if {$driver ne "NULL" && ![is_tie [$driver getInst]]} {
            fail "SI of [$inst getName] is already driven by [[$driver getInst] getName]"
        }
        dict set old_si_nets [$si_net getName] $si_net
    }
    dict lappend flops $domain [list {*}[location_of $inst] [$inst getName]]
}
if {$untraced > 0} {
    fail "$untraced flops have no clock root"
}

# ------------------------------------------------------------------
#  Chains per domain
# ------------------------------------------------------------------

# One chain a domain at least, then each further chain to the domain
# whose chains are longest, which keeps the split in proportion.
set allotted [dict create]
set used 0
foreach domain $domains {
    set size [llength [dict get $flops $domain]]
    set chains [expr {$size == 0 ? 0 : max(1, ($size + $chain_limit - 1) / $chain_limit)}]
    dict set allotted $domain $chains
    incr used $chains
}
if {$used > $chain_count} {
    fail "$flop_total flops need $used chains of at most $chain_limit"
}
for {} {$used < $chain_count} {incr used} {
    set longest ""
    set longest_length -1.0
    foreach domain $domains {
        set chains [dict get $allotted $domain]
        if {$chains == 0} {
            continue
        }
        set length [expr {double([llength [dict get $flops $domain]]) / $chains}]
        if {$length > $longest_length} {
            set longest $domain
            set longest_length $length
        }
    }
    dict incr allotted $longest
}

# Each domain is cut into stripes of equal count along x. A chain runs
# up the left half of its stripe and down the right half, so that both
# of its ends lie near the south edge, where the scan pins are.
set chains {}
foreach domain $domains {
    set members [lsort -integer -index 0 [dict get $flops $domain]]
    set stripes [dict get $allotted $domain]
    set size [llength $members]
    for {set stripe 0} {$stripe < $stripes} {incr stripe} {
        set first [expr {$stripe * $size / $stripes}]
        set last  [expr {($stripe + 1) * $size / $stripes - 1}]
        set part  [lrange $members $first $last]
        set half  [expr {[llength $part] / 2}]
        set order [concat [serpentine [lrange $part 0 [expr {$half - 1}]] 1 $row_height] \
                          [serpentine [lrange $part $half end] 0 $row_height]]
        lappend chains [list $domain $order]
    }
}

# ------------------------------------------------------------------
#  Synchronizer first stages
# ------------------------------------------------------------------

# A first stage may feed nothing but its second stage, so it is put
# directly ahead of that stage in the chain, and never at a chain's end,
# where it would drive scan_out.
proc second_stage {flop} {
    set net [[$flop findITerm QN] getNet]
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [signal_iterms $net] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_scan_flop $inst]} {
                if {[[$iterm getMTerm] getName] eq "D"} {
                    lappend found [$inst getName]
                }
            } elseif {[llength [inputs_of $inst]] == 1} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
    }
    return $found
}

set first_stage {(^|\.)stage1([^0-9A-Za-z_]|$)}
set first_stages 0
set placed_chains {}
foreach chain $chains {
    lassign $chain domain order
    foreach name $order {
        if {![regexp $first_stage $name]} {
            continue
        }
        incr first_stages
        set seconds [second_stage [$block findInst $name]]
        set order [lsearch -exact -all -inline -not $order $name]
        set position -1
        if {[llength $seconds] == 1} {
            set position [lsearch -exact $order [lindex $seconds 0]]
        }
        if {$position < 0} {
            puts "scan_stitch: no second stage in the chain for $name, kept mid-chain"
            set position [expr {[llength $order] / 2}]
        }
        set order [linsert $order $position $name]
    }

    # Nor at a chain's head, where scan_in would be a second foreign
    # input of the first stage
    if {[regexp $first_stage [lindex $order 0]]} {
        for {set index 1} {$index < [llength $order]} {incr index} {
            if {![regexp $first_stage [lindex $order $index]]
                && ![regexp $first_stage [lindex $order [expr {$index - 1}]]]} {
                set order [linsert [lreplace $order $index $index] 0 [lindex $order $index]]
                break
            }
        }
    }
    lappend placed_chains [list $domain $order]
}
set chains $placed_chains

# ------------------------------------------------------------------
#  Scan ports
# ------------------------------------------------------------------

# Chains are matched to port pairs in x order of their ends.
set ports {}
for {set index 0} {$index < $chain_count} {incr index} {
    set scan_in  [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        fail "no port scan_in\[$index\] or scan_out\[$index\]"
    }
    lassign [$scan_in getFirstPinLocation] found x y
    if {!$found} {
        set x 0
    }
    lappend ports [list $x $index]
}
set ports [lsort -integer -index 0 $ports]

set ends {}
foreach chain $chains {
    lassign $chain domain order
    set head [location_of [$block findInst [lindex $order 0]]]
    set tail [location_of [$block findInst [lindex $order end]]]
    lappend ends [expr {([lindex $head 0] + [lindex $tail 0]) / 2}]
}
set by_x [lsort -integer -indices $ends]
set numbered [lrepeat $chain_count {}]
foreach chain_position $by_x port $ports {
    lset numbered [lindex $port 1] [lindex $chains $chain_position]
}
set chains $numbered

# The RTL ties every scan_out low. The tie is found behind the port's
# buffers, and the load on the tie side is moved to the chain's last QN.
# A tie straight on the port gets a buffer in its place.
proc port_source {port} {
    global block
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$port getName]]
        $port connect $net
    }
    set load ""
    while 1 {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set inputs [inputs_of $inst]
        if {![regexp {^BUF} [[$inst getMaster] getName]] || [llength $inputs] != 1} {
            break
        }
        set load [lindex $inputs 0]
        set net [$load getNet]
        if {$net eq "NULL"} {
            break
        }
    }
    return [list $net $load]
}

proc output_net {flop} {
    global block
    set iterm [$flop findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$flop getName]_scan"]
        $iterm connect $net
    }
    return $net
}

# ------------------------------------------------------------------
#  Stitch
# ------------------------------------------------------------------

set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set added 0
set removed 0
set emptied [dict create]
for {set index 0} {$index < $chain_count} {incr index} {
    lassign [lindex $chains $index] domain order

    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$scan_in getName]]
        $scan_in connect $net
    }
    foreach name $order {
        set flop [$block findInst $name]
        set si [$flop findITerm SI]
        $si disconnect
        $si connect $net
        set net [output_net $flop]
    }

    set scan_out [$block findBTerm "scan_out\[$index\]"]
    lassign [port_source $scan_out] tie_net load
    set driver [driver_of $tie_net]
    if {$driver ne "NULL" && ![is_tie [$driver getInst]]} {
        fail "[$scan_out getName] is driven by [[$driver getInst] getName], not a tie"
    }
    if {$load ne ""} {
        $load disconnect
        $load connect $net
    } else {
        foreach iterm [signal_iterms $tie_net] {
            if {[$iterm isInputSignal]} {
                fail "[$scan_out getName] shares its net with [[$iterm getInst] getName]"
            }
        }
        if {$driver ne "NULL"} {
            $driver disconnect
            odb::dbInst_destroy [$driver getInst]
            incr removed
            set driver NULL
        }
        set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $tie_net
        lassign [$scan_out getFirstPinLocation] found x y
        set core [$block getCoreArea]
        set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
        set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        incr added
    }
    if {$driver ne "NULL" && [is_tie [$driver getInst]]} {
        dict set emptied [$tie_net getName] $tie_net
    }
}

# Ties and nets left without a load
foreach net [concat [dict values $old_si_nets] [dict values $emptied]] {
    if {[llength [$net getBTerms]]} {
        continue
    }
    set iterms [signal_iterms $net]
    set loaded 0
    foreach iterm $iterms {
        if {[$iterm isInputSignal]} {
            set loaded 1
        }
    }
    if {$loaded} {
        continue
    }
    foreach iterm $iterms {
        set inst [$iterm getInst]
        if {[is_tie $inst]} {
            odb::dbInst_destroy $inst
            incr removed
        }
    }
    odb::dbNet_destroy $net
}

if {$added > 0} {
    detailed_placement
    check_placement
}

# ------------------------------------------------------------------
#  Check
# ------------------------------------------------------------------

# Each chain is walked again through the database, from its scan_in
# port to the flop whose QN reaches its scan_out port.
set stitched 0
set errors 0
set report [open $build_dir/scan_chains.txt w]
puts $report "# scan_chains.txt  Scan chain order of hacc, from flow/scan_stitch.tcl"
puts $report "# Flops are listed from scan_in to scan_out. Each stage inverts."
puts $report [format "# %-6s %-11s %6s  %-13s %s" chain domain length input output]
puts [format "%-6s %-11s %6s %10s" chain domain length "wire um"]
for {set index 0} {$index < $chain_count} {incr index} {
    lassign [lindex $chains $index] domain order
    set length 0
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set walked {}
    while 1 {
        set next ""
        foreach iterm [signal_iterms $net] {
            if {[[$iterm getMTerm] getName] eq "SI" && [is_scan_flop [$iterm getInst]]} {
                set next [$iterm getInst]
            }
        }
        if {$next eq ""} {
            break
        }
        lappend walked [$next getName]
        set net [[$next findITerm QN] getNet]
        if {[llength $walked] > $flop_total} {
            break
        }
    }
    set length [llength $walked]
    set wire 0
    set previous [[$block findBTerm "scan_in\[$index\]"] getFirstPinLocation]
    set previous [lrange $previous 1 2]
    foreach name $walked {
        set here [location_of [$block findInst $name]]
        set wire [expr {$wire + abs([lindex $here 0] - [lindex $previous 0])
                                  + abs([lindex $here 1] - [lindex $previous 1])}]
        set previous $here
    }
    set here [lrange [[$block findBTerm "scan_out\[$index\]"] getFirstPinLocation] 1 2]
    set wire [expr {$wire + abs([lindex $here 0] - [lindex $previous 0])
                              + abs([lindex $here 1] - [lindex $previous 1])}]
    lassign [port_source [$block findBTerm "scan_out\[$index\]"]] end_net load
    if {$walked ne $order || $end_net ne $net} {
        puts "scan_stitch: chain $index does not run from scan_in\[$index\] to scan_out\[$index\] as ordered"
        incr errors
    }
    if {$length > $chain_limit} {
        puts "scan_stitch: chain $index holds $length flops, over $chain_limit"
        incr errors
    }
    if {[regexp $first_stage [lindex $walked end]]} {
        puts "scan_stitch: chain $index ends on the first stage [lindex $walked end]"
        incr errors
    }
    incr stitched $length
    puts [format "%-6d %-11s %6d %10.0f" $index $domain $length [microns $wire]]
    puts $report [format "chain  %-6d %-11s %6d  %-13s %s" $index $domain $length \
                      "scan_in\[$index\]" "scan_out\[$index\]"]
    foreach name $walked {
        puts $report "  $name"
    }
}
close $report

puts "scan_stitch: $stitched of $flop_total flops in $chain_count chains, $first_stages first stages\
      placed mid-chain, $removed tie cells removed, $added buffers added"
foreach domain $domains {
    puts [format "scan_stitch: %-11s %6d flops in %2d chains" $domain \
              [llength [dict get $flops $domain]] [dict get $allotted $domain]]
}
if {$stitched != $flop_total} {
    puts "scan_stitch: [expr {$flop_total - $stitched}] flops are in no chain"
    incr errors
}
if {$errors > 0} {
    fail "$errors chain errors"
}

write_verilog $build_dir/scan.v
save_checkpoint scan $build_dir/scan.v $build_dir/scan_chains.txt
puts "scan_stitch: [expr {[clock seconds] - $start}] s"
