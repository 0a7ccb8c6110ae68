# ------------------------------------------------------------------------------
# scan_flush_enable_low.sed  Scan enable of one capture flop tied low
# ------------------------------------------------------------------------------

# The flush must fail: the trace follows scan inputs only and passes, but
# the flop takes its PHY data bit in shift, so the sequence never comes out.
/^ SDF[^ ]* \\u_rd_lane_b\/capture_data_q\[77\]\$_DFF_P_ /,/;$/ s/\.SE([^)]*)/.SE(1'b0)/
