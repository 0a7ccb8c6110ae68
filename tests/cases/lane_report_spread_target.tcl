# ------------------------------------------------------------------------------
# lane_report_spread_target.tcl  Write spread held to 5 ps
# ------------------------------------------------------------------------------

# The lane report must fail: no lane keeps its write bits within 5 ps.
set write_spread_target 5
