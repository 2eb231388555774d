# ==================================================================
#  final.tcl  Filler cells, supply connection and final views
# ==================================================================

source [file dirname [info script]]/common.tcl

set ::clock_tree_built 1
open_checkpoint eco
set block [ord::get_db_block]

# Plain fillers only, in every flavor, because a row takes the implant
# of its neighbours. Decap cells placed after routing can break the
# spacing to wires that already run over them.
filler_placement [concat {*}[lmap vt {R L SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
check_placement -verbose

global_connect

write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v
save_checkpoint 6_final $build_dir/6_final.v

set fill 0
foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} {
        incr fill
    }
}
set report [open $report_dir/final.txt w]
puts $report [format "%-28s %10d" "filler cells" $fill]
puts $report [format "%-28s %10d" "instances" [llength [$block getInsts]]]
close $report
exec cat $report_dir/final.txt >@ stdout
