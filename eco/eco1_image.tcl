# ==================================================================
#  eco1_image.tcl  Picture of the ECO's new cells
# ==================================================================

set build_dir $::env(BUILD_DIR)
read_db $build_dir/$::env(IMAGE_STAGE).odb

# Off screen, save_image draws only with an explicit area and scale
set block [ord::get_db_block]
set die [$block getDieArea]
set scale [expr {double([$block getDbUnitsPerMicron])}]
set area [list 0 0 [expr {[$die xMax] / $scale}] [expr {[$die yMax] / $scale}]]
set resolution [expr {[lindex $area 2] / 800.0}]

# Cells only, the new ones highlighted
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
select -type Inst -name "$::env(ECO_PREFIX)_*" -highlight 0
gui::clear_selections
gui::fit
save_image -area $area -resolution $resolution $build_dir/$::env(IMAGE_STAGE)_eco1.png
exit
