# ------------------------------------------------------------------------------
# scan_flush_core_flop_in_lane.sed  clk_core flop added to a lane a chain
# ------------------------------------------------------------------------------

# The flush must fail: the added flop is traced as one more stage, but it
# takes the bit between two rclk_a edges and adds no shift cycle, so the
# sequence comes out one cycle early.
/^ SDF[^ ]* \\u_rd_lane_a\/capture_data_q\[112\]\$_DFF_P_ /,/;$/ {
  /\.SI(/ {
    h
    s/.*\.SI(\([^)]*\)).*/\1/
    x
    s/\.SI([^)]*)/.SI(scan_flush_added_q)/
  }
}
/^endmodule/ {
  x
  /^$/ {
    x
    b
  }
  s/.*/ SDFHx1_ASAP7_75t_R scan_flush_added (.CLK(clk_core), .D(1'b0), .SE(scan_en), .SI(&), .QN(scan_flush_added_q));/
  G
}
