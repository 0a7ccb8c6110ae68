# ---------------------------------------------------------------
# lathe_ras.common.toml
# Settings shared by the 1.0 and 1.1 configurations
# ---------------------------------------------------------------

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

# ---------------------------------------------------------------
# Structure
# ---------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["mesh_cmd[44]", "mesh_cmd[45]", "mesh_cmd[46]"]
reason = "reserved command bits, zero by the interface"

[[allow]]
what   = "unread_input"
names  = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]"]
reason = "byte offset within a 32-bit register; every access is a whole word"

[[allow]]
what   = "unread_input"
names  = ["axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]"]
reason = "no writable register field uses the top three bits"

[[allow]]
what   = "unread_input"
names  = ["sch_ord_a_tag[6]", "sch_ord_a_tag[7]", "sch_ord_a_tag[8]", "sch_ord_a_tag[9]",
          "sch_ord_b_tag[6]", "sch_ord_b_tag[7]", "sch_ord_b_tag[8]", "sch_ord_b_tag[9]"]
reason = "an order entry's lane is its port, so the lane bit and the upper tag bits are not read"

[[allow]]
what   = "constant_output"
names  = ["axi_bresp", "axi_rresp"]
reason = "every AXI4-Lite access is answered OKAY, unmapped addresses included"

# ---------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_rd_lane_a.write_gray_q", "u_rd_lane_b.write_gray_q"]
reason = "Gray-coded FIFO write pointer from rclk_x into clk_core"

[[crossing]]
scheme = "synchroniser"
from   = ["u_rd_lane_a.u_rclk_rst_sync.stage2_q", "u_rd_lane_b.u_rclk_rst_sync.stage2_q"]
reason = "rclk_x side's reset release into clk_core, one level that stays high until rst_n"

[[crossing]]
scheme = "reset"
from   = ["axi_aresetn"]
modes  = ["func"]
reason = "AXI4-Lite reset from outside, asserted asynchronously, released through its synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "block reset from outside, asserted asynchronously, released through one synchronizer per clock"

# ---------------------------------------------------------------
# Coverage exclusions
# ---------------------------------------------------------------

[[coverage.exclude]]
module = "ras_scrub"
text   = ["default: state_q <= IDLE;"]
reason = "state_q is loaded only with the five named states, from reset on, so no input reaches the codes 5 to 7"

# ---------------------------------------------------------------
# Power
# ---------------------------------------------------------------

# The static drop limit stands at SS, so the workload's power and the drop
# are taken there rather than at the typical corner.
[power]
corner = "SS"
