# ------------------------------------------------------------------------------
# ports.tcl  Port groups, drivers and loads for every mode
# ------------------------------------------------------------------------------

# ==============================================================================
# Port groups
# ==============================================================================

set mesh_inputs     [get_ports mesh_* -filter "direction == input"]
set mesh_outputs    [get_ports mesh_* -filter "direction == output"]
set sch_inputs      [get_ports sch_*  -filter "direction == input"]
set sch_outputs     [get_ports sch_*  -filter "direction == output"]
set axi_inputs      [get_ports axi_*  -filter "direction == input"]
set axi_outputs     [concat [get_ports axi_* -filter "direction == output"] [get_ports irq]]

set phy_a_read      [get_ports phy_a_rd_*]
set phy_b_read      [get_ports phy_b_rd_*]
set phy_a_write     [get_ports phy_a_wr_*]
set phy_b_write     [get_ports phy_b_wr_*]

# scan chains 15..0 run on clk_core, 17..16 on rclk_a, 19..18 on rclk_b
set scan_core_in    [get_ports {scan_in[15:0]}]
set scan_a_in       [get_ports {scan_in[17:16]}]
set scan_b_in       [get_ports {scan_in[19:18]}]
set scan_core_out   [get_ports {scan_out[15:0]}]
set scan_a_out      [get_ports {scan_out[17:16]}]
set scan_b_out      [get_ports {scan_out[19:18]}]

# ==============================================================================
# Drivers and loads
# ==============================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
