# ------------------------------------------------------------------------------
# views_check_write_arcs.tcl  Write bit without clock-to-output arcs
# ------------------------------------------------------------------------------

# The views check must fail: in this copy of the FF model, phy_b_wr_valid
# has lost its arcs from clk_core, so nothing times it against wclk_b.
set expected_fault {lane b write bits timed at wclk_b: .*phy_b_wr_valid \(max: no path\)}
dict set model_files ff [model_with_pin ff phy_b_wr_valid {{group} {
  string range $group 0 [expr {[string first "      timing()" $group] - 1}]
}}]
