# ==================================================================
#  shift.sdc  Scan shift mode constraints of hacc
# ==================================================================

# Units: ps and fF

# ------------------------------------------------------------------
#  Mode
# ------------------------------------------------------------------

# Shift: every register on scan_clk through the four clock muxes, the
# dividers bypassed. The mux selects are held rather than scan_mode and
# scan_en: with a clock gate's test enable held at 1, OpenSTA and
# OpenROAD pass no clock edge through the gate and leave its registers
# untimed, without a warning. scan_mode and scan_en stay free, and are
# timed against the tester's budget below.
foreach mux {u_core_mux u_div2_mux u_div4_mux u_reg_mux} {
    set_case_analysis 1 [get_pins u_clocks.$mux.u_ao/A2]
    set_case_analysis 0 [get_pins u_clocks.$mux.u_ao/B2]
}

# ------------------------------------------------------------------
#  scan_clk
# ------------------------------------------------------------------

create_clock -name scan_clk -period 5000 [get_ports scan_clk]
set_clock_uncertainty -setup 150 [get_clocks scan_clk]
set_clock_uncertainty -hold  8   [get_clocks scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------
#  Drive, load and derates
# ------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

set_load 3  [get_ports {hit_ready[*]}]
set_load 10 [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tlast m_axis_tuser[*]}]
set_load 3  [get_ports {reg_ack reg_rdata[*]}]
set_load 3  [get_ports {scan_out[*]}]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM macros have only a typical view, so they carry 10%
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]

# ------------------------------------------------------------------
#  Scan ports
# ------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set scan_reference [at_mean_arrival scan_clk]

# Tester budget of 2000 ps on each side of the 5000 ps period, which
# leaves 850 ps inside the block after the 150 ps uncertainty
set scan_inputs [get_ports {scan_in[*] scan_en scan_mode}]
set_input_delay  {*}$scan_reference -max 2000 $scan_inputs
set_input_delay  {*}$scan_reference -min 0    $scan_inputs
set_output_delay {*}$scan_reference -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_reference -min 0    [get_ports {scan_out[*]}]

# ------------------------------------------------------------------
#  Functional ports
# ------------------------------------------------------------------

set held_inputs [get_ports {hit_valid[*] hit_data[*] m_axis_tready reg_req reg_we reg_addr[*] reg_wdata[*]}]
set held_outputs [get_ports {hit_ready[*] m_axis_tvalid m_axis_tdata[*] m_axis_tlast m_axis_tuser[*] reg_ack reg_rdata[*]}]
set_input_delay {*}$scan_reference 0 $held_inputs

# The tester holds the functional inputs and ignores the functional
# outputs during shift. Their paths are bounded to 3000 ps so that no
# register or output is left unconstrained.
set_max_delay 3000 -from $held_inputs
set_max_delay 3000 -to $held_outputs

# ------------------------------------------------------------------
#  Resets
# ------------------------------------------------------------------

# Launch clock for the reset bounds
set_input_delay 0 -clock scan_clk [get_ports {rst_core_n rst_reg_n}]

# Both reset pins are asynchronous and feed only two-stage synchronizers,
# so their paths are bounded and get no hold check.
set_max_delay 941 -ignore_clock_latency -from [get_ports {rst_core_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]
