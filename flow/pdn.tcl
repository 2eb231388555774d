# ==================================================================
#  pdn.tcl  Supply nets, rails, straps and mesh
# ==================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------
#  Core grid
# ------------------------------------------------------------------

# The M9 straps are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.30
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513

# Mesh
# M6 and M8 both run east-west, so short M7 risers at the M9 pitch join
# them. M7 keeps over 94% of its tracks for signals.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.224 -pitch 21.6 -offset 4.0 -snap_to_grid
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 2.0   -pitch 21.6 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 2.0   -pitch 21.6 -offset 4.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays break the deck's cut spacing on V6, V7 and V8.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------------
#  Macro grids
# ------------------------------------------------------------------

# Supply pins of both SRAMs are M4 bars across the whole macro. Each macro
# gets its own M5 straps, clear of both edges by at least 1 um so that no
# via lands beside a signal pin, and these join the core M6 straps.
foreach {master straps} {fakeram_256x64 6 fakeregfile_128x64 3} {
    define_pdn_grid -name $master -voltage_domains CORE -macro \
        -cells $master -orient {R0 MY} -halo [lrepeat 4 $::env(MACRO_HALO)]
    add_pdn_stripe -grid $master -layer M5 -width 0.12 -spacing 0.072 \
        -pitch 2.4 -offset 1.0 -number_of_straps $straps
    add_pdn_connect -grid $master -layers {M4 M5}
    add_pdn_connect -grid $master -layers {M5 M6}
}

pdngen

foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}
