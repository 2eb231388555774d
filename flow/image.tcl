# ==================================================================
#  image.tcl  Pictures of the placed block
# ==================================================================

set build_dir $::env(BUILD_DIR)
set stage place
if {[info exists ::env(IMAGE_STAGE)]} { set stage $::env(IMAGE_STAGE) }
read_db $build_dir/$stage.odb

# Off screen, save_image draws only with an explicit area and scale.
set block [ord::get_db_block]
set die [$block getDieArea]
set scale [expr {double([$block getDbUnitsPerMicron])}]
set area [list 0 0 [expr {[$die xMax] / $scale}] [expr {[$die yMax] / $scale}]]
set resolution [expr {[lindex $area 2] / 800.0}]

# Cells and macros
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Shape Types/Pins" visible true
gui::set_display_controls "Misc/Instances/Names" visible true
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Misc/Detailed view" visible true
gui::fit
save_image -area $area -resolution $resolution $build_dir/$stage.png

# Power grid above the rails
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Shape Types/Special Routing/*" visible true
foreach layer {M1 M2 V1 V2 V3 V4} {
    gui::set_display_controls "Layers/$layer" visible false
}
save_image -area $area -resolution $resolution $build_dir/${stage}_grid.png
exit
