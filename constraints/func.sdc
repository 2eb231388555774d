# ==================================================================
#  func.sdc  Functional mode constraints of hacc
# ==================================================================

# Units: ps and fF

# ------------------------------------------------------------------
#  Mode
# ------------------------------------------------------------------

# Scan controls held off in functional mode
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------
#  clk_core
# ------------------------------------------------------------------

create_clock -name clk_core -period 941 [get_ports clk_core]
set_clock_uncertainty -setup 28 [get_clocks clk_core]
set_clock_uncertainty -hold  8  [get_clocks clk_core]

# ------------------------------------------------------------------
#  clk_div2 and clk_div4
# ------------------------------------------------------------------

# Divided clocks on the scan bypass mux outputs. Each is a clock gate
# on the gated core clock, open one cycle in two (four), so it passes
# one clk_core high phase and its rise shares the clk_core edge.
create_generated_clock -name clk_div2 -source [get_ports clk_core] -master_clock clk_core \
    -edges {1 2 5} [get_pins u_clocks.u_div2_mux.u_ao/Y]
create_generated_clock -name clk_div4 -source [get_ports clk_core] -master_clock clk_core \
    -edges {1 2 9} [get_pins u_clocks.u_div4_mux.u_ao/Y]

set_clock_uncertainty -setup 56  [get_clocks clk_div2]
set_clock_uncertainty -hold  8   [get_clocks clk_div2]
set_clock_uncertainty -setup 113 [get_clocks clk_div4]
set_clock_uncertainty -hold  8   [get_clocks clk_div4]

# ------------------------------------------------------------------
#  clk_reg
# ------------------------------------------------------------------

create_clock -name clk_reg -period 20000 [get_ports clk_reg]
set_clock_uncertainty -setup 600 [get_clocks clk_reg]
set_clock_uncertainty -hold  8   [get_clocks clk_reg]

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
#  Hit links
# ------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk_core]

set hit_inputs [get_ports {hit_valid[*] hit_data[*]}]
set_input_delay  {*}$core_reference -max 425 $hit_inputs
set_input_delay  {*}$core_reference -min 0   $hit_inputs
set_output_delay {*}$core_reference -max 375 [get_ports {hit_ready[*]}]
set_output_delay {*}$core_reference -min 0   [get_ports {hit_ready[*]}]

# ------------------------------------------------------------------
#  Readout stream
# ------------------------------------------------------------------

set stream_outputs [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tlast m_axis_tuser[*]}]
set_input_delay  {*}$core_reference -max 420 [get_ports m_axis_tready]
set_input_delay  {*}$core_reference -min 0   [get_ports m_axis_tready]
set_output_delay {*}$core_reference -max 470 $stream_outputs
set_output_delay {*}$core_reference -min 0   $stream_outputs

# ------------------------------------------------------------------
#  Register port
# ------------------------------------------------------------------

set reg_reference [at_mean_arrival clk_reg]

set reg_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay  {*}$reg_reference -max 8000 $reg_inputs
set_input_delay  {*}$reg_reference -min 0    $reg_inputs
set_output_delay {*}$reg_reference -max 8000 $reg_outputs
set_output_delay {*}$reg_reference -min 0    $reg_outputs

# The request enters the core through a two-stage synchronizer, and the
# address, write flag and data are taken by the core only once the
# synchronized request is seen. These paths are bounded to one clk_core
# period inside the block. The bound counts from the controller's launch,
# so it holds the 8000 ps input budget as well.
set_max_delay [expr {8000 + 941}] -ignore_clock_latency -from $reg_inputs -to [get_clocks clk_core]
set_false_path -hold -from $reg_inputs -to [get_clocks clk_core]

# Two paths cross from the core to clk_reg. The acknowledge flag enters
# a two-stage synchronizer, and the read data is held while the flag is
# set and loaded only after the synchronized acknowledge.
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]

# ------------------------------------------------------------------
#  Resets
# ------------------------------------------------------------------

# Launch clocks for the reset bounds
set_input_delay 0 -clock clk_core [get_ports rst_core_n]
set_input_delay 0 -clock clk_reg  [get_ports rst_reg_n]

# Both reset pins are asynchronous and feed only two-stage synchronizers,
# so their paths are bounded and get no hold check.
set_max_delay 941 -ignore_clock_latency -from [get_ports {rst_core_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]

# ------------------------------------------------------------------
#  Scan ports
# ------------------------------------------------------------------

# The chains are idle with scan_en low, but the scan flops still check
# their SI pins, and scan_clk reaches the scan muxes that case analysis
# holds. The scan pins take a 300 ps budget on clk_core so that they
# stay constrained in this mode.
set scan_inputs [get_ports {scan_in[*] scan_clk}]
set_input_delay  {*}$core_reference -max 300 $scan_inputs
set_input_delay  {*}$core_reference -min 0   $scan_inputs
set_output_delay {*}$core_reference -max 300 [get_ports {scan_out[*]}]
set_output_delay {*}$core_reference -min 0   [get_ports {scan_out[*]}]

# The chain of the clk_reg registers ends on a scan_out pin timed on
# clk_core, so its last stage crosses clocks here. It is bounded like
# the other clk_reg crossings and has no hold check.
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_ports {scan_out[*]}]
set_false_path -hold -from [get_clocks clk_reg] -to [get_ports {scan_out[*]}]
