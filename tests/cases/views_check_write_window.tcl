# ------------------------------------------------------------------------------
# views_check_write_window.tcl  Write bits due 600 ps before wclk
# ------------------------------------------------------------------------------

# The views check must fail: no model can launch a write bit 600 ps before
# the wclk edge that follows the clk_core edge by half a period.
set expected_fault {lane b write slack, valid 200 ps before .* below 0 ps}
lappend extra_budgets {set_output_delay -clock wclk_b -max 600 $phy_b_write}
