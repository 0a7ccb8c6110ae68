# ------------------------------------------------------------------------------
# lane_report_missing_parasitics.tcl  Parasitics named but never written
# ------------------------------------------------------------------------------

# The lane report must fail at every corner rather than fall back to
# estimated wires: no parasitics file of this name exists.
set spef_file build/views/lathe_ras_%s_unwritten.spef
