# ==================================================================
#  hacc.toml  Sign-off configuration of the hacc block
# ==================================================================

include = "signoff/hacc.limits.toml"
design  = "patch/design.json"
patience = 4.0

[vars]
flow = "build/flow"

[files]
synth = "build/syn/hacc.v"
odb   = "$flow/6_final.odb"
gds   = "$flow/6_final.gds"

# ------------------------------------------------------------------
#  Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------------
#  Macros
# ------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

# ------------------------------------------------------------------
#  Scan, added after synthesis
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in before placement and stitched after it"

# ------------------------------------------------------------------
#  Ports the specification gives no budget
# ------------------------------------------------------------------

# Clock, reset and scan pins, driven from the chip like the others
[[timing.port]]
name    = "clk_*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name    = "rst_*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 3

# Chain ends and the shift clock carry a 300 ps budget in func, where
# the chains are idle, and the tester's 2 ns in shift
[[timing.port]]
name      = "scan_in*"
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 3
input_ns  = [0.0, 0.3]

[[timing.port]]
name      = "scan_out*"
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 3
output_ns = [0.0, 0.3]

[[timing.port]]
name      = "scan_clk"
modes     = ["func"]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 3
input_ns  = [0.0, 0.3]

# The scan controls are static in shift but timed, against the tester's
# budget, so that every clock gate's test enable is timed
[[timing.port]]
name      = "scan_en"
modes     = ["shift"]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 3
input_ns  = [0.0, 2.0]

[[timing.port]]
name      = "scan_mode"
modes     = ["shift"]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 3
input_ns  = [0.0, 2.0]

[[timing.port]]
name    = "scan_*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 3

# In shift the tester holds the functional pins, so only their drive
# and load stand
[[timing.port]]
name    = "hit_*"
modes   = ["shift"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name    = "m_axis_*"
modes   = ["shift"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name    = "reg_*"
modes   = ["shift"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 3

# ------------------------------------------------------------------
#  Outline, fixed at RTL freeze
# ------------------------------------------------------------------

[[goal]]
figure = "die_width_um"
min    = 217.08
max    = 217.08

[[goal]]
figure = "die_height_um"
min    = 144.72
max    = 144.72

# ------------------------------------------------------------------
#  Crossings and structure
# ------------------------------------------------------------------

# The controller drives the port on clk_reg, so inside the clk_reg
# domain the write flag is a synchronous input
[[crossing]]
scheme = "other"
from   = ["reg_we"]
to     = ["u_regs.reg_rdata"]
reason = "reg_we is launched on clk_reg by the controller and held through the transfer; the clk_reg read-data register times it against its 8 ns budget"

[[crossing]]
scheme = "synchroniser"
from   = ["reg_req"]
to     = ["u_regs.u_request_sync.stage1"]
reason = "the register request enters the free-running core clock through two stages"

[[crossing]]
scheme = "qualified"
from   = ["reg_we", "reg_addr", "reg_wdata"]
reason = "held by the controller while reg_req is high and taken only after the synchronized request"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.ack_flag"]
reason = "the acknowledge flag enters clk_reg through two stages"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.read_hold"]
to     = ["u_regs.reg_rdata"]
reason = "the read data are held while the acknowledge flag is set and loaded after the synchronized acknowledge"

# The clk_reg chain's last stage drives a scan_out pin, which func
# times on clk_core and sets no use for
[[crossing]]
scheme = "other"
modes  = ["func"]
from   = ["u_regs.reg_rdata"]
to     = ["scan_out"]
reason = "the last stage of the clk_reg scan chain drives scan_out, which carries no data with scan_en low; the path is bounded by set_max_delay in func.sdc"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_core_n"]
to     = ["u_resets.u_core_sync.stage1"]
reason = "the core reset pin is sampled by a two-stage synchronizer on the free-running core clock"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_reg_n"]
to     = ["u_resets.u_port_sync.stage1", "u_resets.u_reg_sync.stage1"]
reason = "the register reset pin is sampled by one synchronizer on each of its two clocks"

# In shift every register runs on scan_clk, so the functional inputs
# and the resets reach registers of that clock. The tester holds them
# steady through shift, as the shift constraints assume, and the
# synchronizer stages are chain stages there.
[[crossing]]
scheme = "static"
modes  = ["shift"]
from   = ["hit_valid", "hit_data", "m_axis_tready", "reg_req", "reg_we", "reg_addr", "reg_wdata"]
reason = "held steady by the tester through shift; their paths are bounded to 3,000 ps by the shift constraints"

[[crossing]]
scheme = "other"
modes  = ["shift"]
from   = ["rst_core_n", "rst_reg_n"]
reason = "held inactive by the tester through shift, where the synchronizer stages shift through their scan muxes; the paths are bounded to 941 ps by the shift constraints"

# Row and reserved bits of every link word are not used by the histograms
[[allow]]
what   = "unread_input"
names  = ["hit_data[0]", "hit_data[1]", "hit_data[2]", "hit_data[3]", "hit_data[4]", "hit_data[5]", "hit_data[6]", "hit_data[7]", "hit_data[8]", "hit_data[9]", "hit_data[36]", "hit_data[37]", "hit_data[38]", "hit_data[39]", "hit_data[40]", "hit_data[41]", "hit_data[42]", "hit_data[43]", "hit_data[44]", "hit_data[64]", "hit_data[65]", "hit_data[66]", "hit_data[67]", "hit_data[68]", "hit_data[69]", "hit_data[70]", "hit_data[71]", "hit_data[72]", "hit_data[73]", "hit_data[100]", "hit_data[101]", "hit_data[102]", "hit_data[103]", "hit_data[104]", "hit_data[105]", "hit_data[106]", "hit_data[107]", "hit_data[108]", "hit_data[128]", "hit_data[129]", "hit_data[130]", "hit_data[131]", "hit_data[132]", "hit_data[133]", "hit_data[134]", "hit_data[135]", "hit_data[136]", "hit_data[137]", "hit_data[164]", "hit_data[165]", "hit_data[166]", "hit_data[167]", "hit_data[168]", "hit_data[169]", "hit_data[170]", "hit_data[171]", "hit_data[172]", "hit_data[192]", "hit_data[193]", "hit_data[194]", "hit_data[195]", "hit_data[196]", "hit_data[197]", "hit_data[198]", "hit_data[199]", "hit_data[200]", "hit_data[201]", "hit_data[228]", "hit_data[229]", "hit_data[230]", "hit_data[231]", "hit_data[232]", "hit_data[233]", "hit_data[234]", "hit_data[235]", "hit_data[236]"]
reason = "the row and reserved fields of the hit word are not used by the histograms"

# ------------------------------------------------------------------
#  Faults
# ------------------------------------------------------------------

# Each planted bug must fail the bench
[[fault]]
patch = "patch/faults/alias_clear_zero.patch"
fails = "bench"

[[fault]]
patch = "patch/faults/lost_link.patch"
fails = "bench"

[[fault]]
patch = "patch/faults/staging_reset.patch"
fails = "bench"

[[fault]]
patch = "patch/faults/ready_reset.patch"
fails = "bench"

[[fault]]
patch = "patch/faults/tvalid_reset.patch"
fails = "bench"

[[fault]]
patch = "patch/faults/idle_access.patch"
fails = "bench"

[[fault]]
patch = "patch/faults/scan_count_reset.patch"
fails = "bench"

[[fault]]
patch = "patch/faults/discard_count.patch"
fails = "bench"

# ------------------------------------------------------------------
#  Hand-off views
# ------------------------------------------------------------------

# Written by make views from the final database, kept in views/ by
# make copy-views
[[rebuilt]]
committed = "views/hacc.lef"
built     = "$flow/views/hacc.lef"

[[rebuilt]]
committed = "views/hacc_ss.lib"
built     = "$flow/views/hacc_ss.lib"

[[rebuilt]]
committed = "views/hacc_tt.lib"
built     = "$flow/views/hacc_tt.lib"

[[rebuilt]]
committed = "views/hacc_ff.lib"
built     = "$flow/views/hacc_ff.lib"

[[rebuilt]]
committed = "views/hacc_pins.txt"
built     = "$flow/views/hacc_pins.txt"
