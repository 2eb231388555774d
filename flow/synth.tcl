# ==================================================================
#  synth.tcl  Yosys synthesis of hacc for ASAP7 at SS
# ==================================================================
# Environment
#   SYNTH_DIR        output folder, default build/syn
#   PENDING_ENTRIES  top parameter, default from the RTL

yosys -import

set out_dir build/syn
if {[info exists ::env(SYNTH_DIR)]} { set out_dir $::env(SYNTH_DIR) }
file mkdir $out_dir/lib

# ------------------------------------------------------------------
#  Liberty
# ------------------------------------------------------------------

# The kit ships most views gzipped, and ABC reads plain files only.
set kit_lib $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
proc unpacked {file} {
    global out_dir
    set name [file rootname [file tail $file]]
    if {[file extension $file] ne ".gz"} { set name [file tail $file] }
    set copy $out_dir/lib/$name
    if {[file extension $file] eq ".gz"} {
        exec gzip -dc $file > $copy
    } else {
        file copy -force $file $copy
    }
    return $copy
}

set logic_libs {}
set cell_libs {}
foreach vt {LVT RVT SLVT} {
    foreach group {AO_%_SS_nldm_211120 INVBUF_%_SS_nldm_220122 OA_%_SS_nldm_211120 SIMPLE_%_SS_nldm_211120 SEQ_%_SS_nldm_220123} {
        set base $kit_lib/asap7sc7p5t_[string map [list % $vt] $group].lib
        if {[file exists $base.gz]} { set base $base.gz }
        set copy [unpacked $base]
        lappend cell_libs $copy
        if {$vt ne "SLVT"} { lappend logic_libs $copy }
    }
}
set flop_lib $out_dir/lib/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

set macro_libs {}
foreach macro {fakeram_256x64 fakeregfile_128x64} {
    lappend macro_libs $kit_lib/$macro.lib
}

foreach lib [concat $cell_libs $macro_libs] {
    read_liberty -lib $lib
}

# ------------------------------------------------------------------
#  RTL
# ------------------------------------------------------------------

set rtl_files {}
if {[file exists design.json]} {
    set rtl_files [exec python3 -c {import json; print(" ".join(json.load(open("design.json")).get("files", [])))}]
}
if {![llength $rtl_files]} {
    set rtl_files [lsort [glob rtl/*.sv]]
}

set slang_args {-D SYNTHESIS --ignore-assertions --top hacc}
foreach macro {fakeram_256x64 fakeregfile_128x64} {
    lappend slang_args --blackboxed-module $macro
}
if {[info exists ::env(PENDING_ENTRIES)] && $::env(PENDING_ENTRIES) ne ""} {
    lappend slang_args -G PENDING_ENTRIES=$::env(PENDING_ENTRIES)
}
read_slang {*}$slang_args {*}$rtl_files
setattr -unset init

hierarchy -check -top hacc

# Kit cells and macros
# The muxes and gates of the clock structure are kit cells placed in the
# RTL. Mark them and the macros keep so that no pass merges or removes one.
setattr -set keep 1 t:ICGx1_ASAP7_75t_R t:ICGx2_ASAP7_75t_SL t:INVx1_ASAP7_75t_SL t:AO22x2_ASAP7_75t_SL
setattr -set keep 1 t:fakeram_256x64 t:fakeregfile_128x64

# ------------------------------------------------------------------
#  Generic synthesis
# ------------------------------------------------------------------

synth -top hacc -flatten -noabc
chformal -remove
delete t:\$print

# Register names
# Name every flop after its register so that equivalence can pair them.
# Renaming ahead of the purge keeps the name of the register in its own
# unit, not that of the top-level net it drives.
splitnets
yosys rename -wire t:\$_*DFF*
opt -purge

# ------------------------------------------------------------------
#  Flops
# ------------------------------------------------------------------

# Every flop is DFFHQNx1 in LVT. DFFHQx4 has no scan twin, and the
# larger DFFHQN strengths are left to repair.
dfflibmap -liberty $flop_lib \
    -dont_use DFFHQx4* -dont_use DFFHQNx2* -dont_use DFFHQNx3* \
    -dont_use DFFL* -dont_use DFFASR* -dont_use SDF* -dont_use ICG*
opt
setundef -zero

# ------------------------------------------------------------------
#  Logic mapping
# ------------------------------------------------------------------

# ABC maps to LVT and RVT only, because SLVT is kept for repair. There is
# no adder map, since FAx1 and HAxp5 chains are slow at SS.
set abc_constraints $out_dir/abc.constr
set channel [open $abc_constraints w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_L"
puts $channel "set_load 3.898"
close $channel

# Delay target in ps
# The 941 ps period less 140 ps for clock-to-output, setup, uncertainty
# and the 5% derate.
set abc_target 800

set abc_args {}
foreach lib $logic_libs {
    lappend abc_args -liberty $lib
}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL* TIE*} {
    lappend abc_args -dont_use $pattern
}
abc {*}$abc_args -constr $abc_constraints -D $abc_target \
    -script "+strash;dch;map,{D},-B,0.9;topo;stime,-c;buffer,-c;upsize,-c,{D};dnsize,-c,{D}"

splitnets
opt_clean -purge

# ------------------------------------------------------------------
#  Ties, buffers and netlist
# ------------------------------------------------------------------

hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

tee -o $out_dir/check.txt check
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $out_dir/hacc.v

# ------------------------------------------------------------------
#  Reports
# ------------------------------------------------------------------

set stat_args {}
foreach lib [concat $cell_libs $macro_libs] {
    lappend stat_args -liberty $lib
}
tee -o $out_dir/hacc.stat.txt stat {*}$stat_args

proc cell_count {selection} {
    set listed [string trim [tee -q -s result.string select -list {*}$selection]]
    if {$listed eq ""} { return 0 }
    return [llength [split $listed "\n"]]
}
proc chip_area {report} {
    regexp {Chip area for [^:]*:\s*([0-9.]+)} $report -> area
    return $area
}
set total_area [chip_area [exec cat $out_dir/hacc.stat.txt]]
set macro_area [chip_area [tee -q -s result.string stat {*}$stat_args t:fakeram* t:fakeregfile*]]

set channel [open $out_dir/hacc.summary.txt w]
puts $channel [format "%-24s %10d" cells          [cell_count c:*]]
puts $channel [format "%-24s %10d" flops          [cell_count t:DFFHQN*]]
puts $channel [format "%-24s %10d" buffers        [cell_count {t:BUF* t:HB*}]]
puts $channel [format "%-24s %10d" ties           [cell_count t:TIE*]]
puts $channel [format "%-24s %10d" macros         [cell_count {t:fakeram* t:fakeregfile*}]]
puts $channel [format "%-24s %10.1f" "cell area um2"  [expr {$total_area - $macro_area}]]
puts $channel [format "%-24s %10.1f" "macro area um2" $macro_area]
close $channel
log [exec cat $out_dir/hacc.summary.txt]
