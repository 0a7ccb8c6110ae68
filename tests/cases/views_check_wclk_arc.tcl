# ------------------------------------------------------------------------------
# views_check_wclk_arc.tcl  Forwarded clock without its arc from clk_core
# ------------------------------------------------------------------------------

# The views check must fail: in this copy of the SS model, wclk_a has lost
# its arcs from clk_core, so the top cannot derive it.
set expected_fault {lane a: the model's arc from clk_core to wclk_a is missing}
dict set model_files ss [model_with_pin ss wclk_a {{group} {
  string range $group 0 [expr {[string first "      timing()" $group] - 1}]
}}]
