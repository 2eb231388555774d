# ==================================================================
#  hacc.limits.toml  Specification limits of the hacc block
# ==================================================================

kind  = "block"
kit   = "asap7"
cells = 100000              # ceiling, twice the planned 50,000 placed cells

[limits]
ir_drop_pct = 3             # static drop per rail

[routing]
top_layer = "M7"            # signal routing on M1 to M7

[power]
macro_mw.fakeregfile_128x64 = 1.5     # histogram bank
macro_mw.fakeram_256x64     = 2.5     # correction table

# ------------------------------------------------------------------
#  Clocks
# ------------------------------------------------------------------

# Setup uncertainty is 3% of each period, hold uncertainty 8 ps.

[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = "clk_div2"
modes          = ["func"]
period_ns      = 1.882
uncertainty_ns = [0.008, 0.056]

[[timing.clock]]
name           = "clk_div4"
modes          = ["func"]
period_ns      = 3.764
uncertainty_ns = [0.008, 0.113]

[[timing.clock]]
name           = "clk_reg"
modes          = ["func"]
period_ns      = 20.0
uncertainty_ns = [0.008, 0.600]

[[timing.clock]]
name           = "scan_clk"
modes          = ["shift"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.150]

# ------------------------------------------------------------------
#  Ports
# ------------------------------------------------------------------

# Hit links, west edge
[[timing.port]]
name      = "hit_*"
modes     = ["func"]
input_ns  = [0.0, 0.425]
output_ns = [0.0, 0.375]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 3

# Readout stream, east edge, across a channel to the DMA engine
[[timing.port]]
name      = "m_axis_*"
modes     = ["func"]
input_ns  = [0.0, 0.420]
output_ns = [0.0, 0.470]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# Register port, south edge
[[timing.port]]
name      = "reg_*"
modes     = ["func"]
input_ns  = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 3

# ------------------------------------------------------------------
#  Goals
# ------------------------------------------------------------------

# Sustained hits per clk_core cycle, 40% of them in an 8-channel peak
[[goal]]
figure = "bench_hits_per_cycle"
min    = 3.0

# Outline fixed at RTL freeze: die 217.08 x 144.72 um (3:2), from 53%
# utilization of the frozen RTL's synthesized cells and macros
[[goal]]
figure = "die_area_um2"
max    = 31416
