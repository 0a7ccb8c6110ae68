# ------------------------------------------------------------------------------
# views_check_read_clock.tcl  Read bit checked against the other rclk
# ------------------------------------------------------------------------------

# The views check must fail: in this copy of the TT model, phy_a_rd_valid
# has its setup and hold against rclk_b.
set expected_fault {lane a read bits checked at rclk_a: .*phy_a_rd_valid \((max|min): rclk_a to rclk_b\)}
dict set model_files tt [model_with_pin tt phy_a_rd_valid {{group} {
  string map {{related_pin : "rclk_a"} {related_pin : "rclk_b"}} $group
}}]
