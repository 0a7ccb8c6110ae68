# ------------------------------------------------------------------------------
# fpcheck_signal_layers.tcl  Settings that route signals on M8 and M9
# ------------------------------------------------------------------------------

# The floorplan check must fail: signals are held to M1 to M7.
set signal_layers M2-M9
