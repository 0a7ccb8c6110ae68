# ------------------------------------------------------------------------------
# views_check_corner_swap.tcl  Slow model written under the fast name
# ------------------------------------------------------------------------------

# The views check must fail: the FF session reads the SS model, so its
# clock-to-output is not below that of SS.
set expected_fault {lane [ab] write_out at FF .* is not below SS}
dict set model_files ff $views_dir/lathe_ras_ss.lib
