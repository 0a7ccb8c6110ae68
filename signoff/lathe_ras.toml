# ---------------------------------------------------------------
# lathe_ras.toml
# Lathe-RAS sign-off configuration
# ---------------------------------------------------------------

include = "signoff/lathe_ras.limits.toml"
design  = "design.json"

[files]
synth = "build/synth/lathe_ras.v"
def   = "build/pnr/6_final.def"
gds   = "build/pnr/6_final.gds"

# ---------------------------------------------------------------
# Modes
# ---------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ---------------------------------------------------------------
# Macros
# ---------------------------------------------------------------

[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

# ---------------------------------------------------------------
# Port budgets the specification adds
# ---------------------------------------------------------------

# functional mode: scan ports on clk_core, irq on clk_cfg
[[timing.port]]
name      = ["scan_in*"]
modes     = ["func"]
input_ns  = [0.0, 0.5]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name      = "irq"
modes     = ["func"]
output_ns = [0.0, 1.0]

# shift mode: the tester takes 2 ns on every port
[[timing.port]]
name      = ["wclk_a", "wclk_b"]
modes     = ["shift"]
output_ns = [0.0, 0.0]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

# ---------------------------------------------------------------
# Drivers and loads, every port
# ---------------------------------------------------------------

[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 10

# ---------------------------------------------------------------
# Scan, added in layout
# ---------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched by location after placement"
