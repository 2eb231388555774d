# ==================================================================
#  eco1_clock_select.tcl  Late scan_clk sinks and their clock nets
# ==================================================================
#
# At SS in shift mode, on the layout's extraction (ECO_SPEF, or its own
# when that is not set), as the own clock report measures it: every scan_clk sink's arrival, the spread
# of them, and the clock nets on the way to each sink that arrives more
# than ECO_CLOCK_SELECT ps after the earliest one. Those are the nets
# whose added coupling the clock stage takes away. With
# ECO_CLOCK_REPORT_ONLY = 1 it only writes the spread.

source $::env(FLOW_DIR)/common.tcl

set output $::env(ECO_OUTPUT)
set select $::env(ECO_CLOCK_SELECT)
set report_file $report_dir/eco1.txt

set ::clock_tree_built 1
read_db $build_dir/$::env(ECO_INPUT).odb
read_sdc $::env(SHIFT_SDC)
set_layer_parasitics
set block [ord::get_db_block]
if {[info exists ::env(ECO_SPEF)]} {
    read_spef $build_dir/$::env(ECO_SPEF)
} else {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $build_dir/$output.spef
    read_spef $build_dir/$output.spef
}

# The clock report's shift-mode settings (flow/clock_report.tcl): the
# mux selects held in their place, so that every sink of scan_clk is
# reached through the open clock gates
unset_case_analysis [get_ports {scan_mode scan_en}]
foreach mux {u_core_mux u_div2_mux u_div4_mux u_reg_mux} {
    set_case_analysis 1 [get_pins u_clocks.$mux.u_ao/A2]
    set_case_analysis 0 [get_pins u_clocks.$mux.u_ao/B2]
}

proc has_scan_clk {pin} {
    foreach clock [get_property $pin clocks] {
        if {[get_name $clock] eq "scan_clk"} {
            return 1
        }
    }
    return 0
}

# Register clock pins and SRAM clock pins that scan_clk reaches
set sinks {}
foreach pin [get_pins -hierarchical * -filter "is_clock==1"] {
    set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
    if {![get_property $pin is_register_clock] && ![$master isBlock]} {
        continue
    }
    if {![has_scan_clk $pin]} {
        continue
    }
    set value [get_property $pin arrival_max_rise]
    if {$value eq "" || $value > 1e9} {
        continue
    }
    lappend sinks [list $value [get_full_name $pin] $pin]
}
if {![llength $sinks]} {
    utl::error ECO 20 "no scan_clk sink with an arrival"
}
set sinks [lsort -real -index 0 $sinks]
set earliest [lindex $sinks 0 0]
set latest [lindex $sinks end 0]
set skew [expr {$latest - $earliest}]

set report [open $report_file a]
puts $report [format "%-28s %10.1f" "$output scan_clk skew" $skew]
puts $report [format "%-28s %10s" "$output latest sink" [lindex $sinks end 1]]
close $report
puts [format "scan_clk at SS in shift: %d sinks, %.1f to %.1f ps, skew %.1f ps, latest %s" \
          [llength $sinks] $earliest $latest $skew [lindex $sinks end 1]]

if {[info exists ::env(ECO_CLOCK_REPORT_ONLY)] && $::env(ECO_CLOCK_REPORT_ONLY)} {
    exit 0
}

# ------------------------------------------------------------------
#  Clock nets on the way to the late sinks
# ------------------------------------------------------------------

# From each late sink back to the port: the sink's net, its driver,
# and every input of the driver that scan_clk reaches, until a port
set victims [dict create]
set late 0
set queue {}
foreach entry $sinks {
    lassign $entry value name pin
    if {$value - $earliest > $select} {
        incr late
        lappend queue $pin
    }
}
while {[llength $queue]} {
    set pin [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set net [get_nets -of_objects $pin]
    if {$net eq ""} {
        utl::error ECO 21 "no net on clock pin [get_full_name $pin]"
    }
    set net_name [get_full_name $net]
    if {[dict exists $victims $net_name]} {
        continue
    }
    dict set victims $net_name 1
    foreach driver [get_pins -of_objects $net -filter "direction==output"] {
        foreach input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction==input"] {
            if {[has_scan_clk $input]} {
                lappend queue $input
            }
        }
    }
}

set list [open $build_dir/${output}_victims.txt w]
foreach name [lsort [dict keys $victims]] {
    puts $list $name
}
close $list

# Macro outlines, kept clear of keep-outs
set list [open $build_dir/${output}_macros.txt w]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts $list "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
}
close $list
write_def $build_dir/${output}.def

set report [open $report_file a]
puts $report [format "%-28s %10d" "$output late sinks" $late]
puts $report [format "%-28s %10d" "$output clock nets" [dict size $victims]]
close $report
puts "late sinks over $select ps: $late, clock nets on their way: [dict size $victims]"
