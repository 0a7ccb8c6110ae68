# ------------------------------------------------------------------------------
# lane_report_missing_clock.tcl  Forwarded clocks under names never defined
# ------------------------------------------------------------------------------

# The lane report must fail: the forwarded clocks cannot be found, so the
# write spread cannot be measured.
set write_clock wclk_%s_out
