# ------------------------------------------------------------------------------
# lane_report_clock_slew.tcl  Clock-pin slew held to 5 ps
# ------------------------------------------------------------------------------

# The lane report must fail: no clock pin has a 5 ps edge at TT.
set clock_slew_target 5
