# ==================================================================
#  scan_swap.tcl  Scan flop swap ahead of placement
# ==================================================================

set block [ord::get_db_block]
set db [ord::get_db]

# Scan enable and shift input
# SI is held low by one tie until the chains are stitched after
# placement, which reconnects every SI.
set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} {
    error "scan_swap: no scan_en port"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block scan_en]
    $enable_port connect $enable_net
}

set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
set tie [odb::dbInst_create $block $tie_master scan_tie]
set tie_net [odb::dbNet_create $block scan_tie_lo]
[$tie findITerm L] connect $tie_net

# Swap
# The scan flop has more pins than the plain one, so swapMaster can't
# be used. Each flop is rebuilt under its own name, in its own place.
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master -> strength vt]} {
        continue
    }
    set scan_name SDFHx${strength}_ASAP7_75t_$vt
    set scan_master [$db findMaster $scan_name]
    if {$scan_master eq "NULL"} {
        error "scan_swap: no master $scan_name for [$inst getName]"
    }

    set name [$inst getName]
    set scan [odb::dbInst_create $block $scan_master ${name}__scan]
    foreach pin {D CLK QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $enable_net
    [$scan findITerm SI] connect $tie_net

    if {[$inst isPlaced]} {
        $scan setOrient [$inst getOrient]
        $scan setLocation {*}[$inst getLocation]
        $scan setPlacementStatus [$inst getPlacementStatus]
    }
    odb::dbInst_destroy $inst
    $scan rename $name
    incr swapped
}

# Check
set plain 0
foreach inst [$block getInsts] {
    if {[regexp {^DFF} [[$inst getMaster] getName]]} {
        incr plain
        puts "scan_swap: plain flop left: [$inst getName] ([[$inst getMaster] getName])"
    }
}
puts "scan_swap: $swapped flops swapped to SDFH"
if {$plain > 0} {
    error "scan_swap: $plain plain flops remain"
}
