# ---------------------------------------------------------------
# lathe_ras.limits.toml
# Lathe-RAS sign-off limits
# ---------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram7_64x256   = 4.0
macro_mw.fakeregfile_64x64 = 2.0
macro_mw.fakeram7_256x32   = 1.0

# ---------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------

[[timing.clock]]
name           = "clk_cfg"
modes          = ["func"]
period_ns      = 2.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "*"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# ---------------------------------------------------------------
# Port budgets, functional mode
# ---------------------------------------------------------------

# read lanes, from the rclk edge at the pins
[[timing.port]]
name     = ["phy_a_rd_*", "phy_b_rd_*"]
modes    = ["func"]
input_ns = [0.15, 0.45]
against  = "pin"

# write lanes, valid 200 ps before to 150 ps after the wclk edge at the pins
[[timing.port]]
name      = ["phy_a_wr_*", "phy_b_wr_*"]
modes     = ["func"]
output_ns = [-0.15, 0.20]
against   = "pin"

[[timing.port]]
name      = "mesh_*"
modes     = ["func"]
input_ns  = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name      = "sch_*"
modes     = ["func"]
input_ns  = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name      = "axi_*"
modes     = ["func"]
input_ns  = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name     = "phase_sync"
modes    = ["func"]
input_ns = [0.0, 0.50]

# ---------------------------------------------------------------
# Testbench figures
# ---------------------------------------------------------------

# both lanes return one line every two cycles, so one line a cycle at the mesh
[[goal]]
figure = "read_cycles_per_line"
value  = "bench_read_cycles / bench_read_lines"
max    = 1.0

[[goal]]
figure = "bench_read_latency_cycles"
max    = 14

# ---------------------------------------------------------------
# Outline, from the 56% starting utilization of the frozen RTL
# ---------------------------------------------------------------

# core 33,875 um2 with a 1.62 um die margin, at an aspect near 1.5 to 1
[[goal]]
figure = "die_area_um2"
max    = 35200
