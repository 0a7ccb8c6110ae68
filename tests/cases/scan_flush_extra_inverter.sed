# ------------------------------------------------------------------------------
# scan_flush_extra_inverter.sed  Inverter added in front of one scan input
# ------------------------------------------------------------------------------

# The flush must fail: the link into this flop inverts, which no stitching or
# repair gives, and the chain's polarity no longer follows its flop count.
/^ SDF[^ ]* \\u_rsp\/rsp_data\[348\]\$_DFF_P_ /,/;$/ {
  /\.SI(/ {
    h
    s/.*\.SI(\([^)]*\)).*/\1/
    x
    s/\.SI([^)]*)/.SI(scan_flush_inverted)/
  }
}
/^endmodule/ {
  x
  /^$/ {
    x
    b
  }
  s/.*/ INVx1_ASAP7_75t_R scan_flush_inverter (.A(&), .Y(scan_flush_inverted));/
  G
}
