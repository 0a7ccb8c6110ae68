# ------------------------------------------------------------------------------
# lane_report_capture_pattern.tcl  Capture flops named by a wrong pattern
# ------------------------------------------------------------------------------

# The lane report must fail: no rclk register matches, so the insertion and
# skew of the capture flops cannot be measured.
set capture_pattern u_rd_lane_%s/sample_*
