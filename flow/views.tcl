# ==================================================================
#  views.tcl  Abstract, timing model and parasitics for integration
# ==================================================================

# One corner a session: with several loaded, the fast timing model took
# the slow corner's clock-to-output and would hide hold at the top.
source [file dirname [info script]]/common.tcl

set corner    [lindex $::env(CORNERS) 0]
set view_dir  $::env(VIEW_DIR)
set ::clock_tree_built 1
file mkdir $view_dir

read_db $build_dir/6_final.odb
set_layer_parasitics
set block [ord::get_db_block]

# Input constraints without the driving cell
# The top drives the ports with its own cells. A driving cell in the
# model's SDC would be counted into every arc a second time.
set source [open $::env(SDC)]
set constraints [read $source]
close $source
set model_sdc $view_dir/hacc_model.sdc
set copy [open $model_sdc w]
foreach line [split $constraints \n] {
    if {![regexp {^\s*set_driving_cell} $line]} {
        puts $copy $line
    }
}
close $copy
read_sdc $model_sdc

# Parasitics
# The kit has one extraction model, so one SPEF serves every corner.
set spef $view_dir/hacc.spef
if {![file exists $spef]} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
}
read_spef $spef

# Timing model
write_timing_model -library_name hacc_$corner -cell_name hacc $view_dir/hacc_$corner.lib

# Abstract, netlist and constraints with the first corner
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/hacc.lef
    write_verilog $view_dir/hacc.v
    foreach mode {func shift} {
        file copy -force $::env([string toupper $mode]_SDC) $view_dir/hacc_$mode.sdc
    }
}

report_checks -path_delay min_max -group_path_count 1 -format end > $report_dir/views_$corner.txt
puts "views for $corner written to $view_dir"
