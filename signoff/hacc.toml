# ==================================================================
#  hacc.toml  Sign-off configuration of the hacc block
# ==================================================================

include = "signoff/hacc.limits.toml"
design  = "design.json"
patience = 4.0

[files]
synth = "build/syn/hacc.v"
odb   = "build/flow/6_final.odb"
gds   = "build/flow/6_final.gds"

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
