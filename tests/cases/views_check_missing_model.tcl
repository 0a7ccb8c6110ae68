# ------------------------------------------------------------------------------
# views_check_missing_model.tcl  TT model never written
# ------------------------------------------------------------------------------

# The views check must fail rather than skip the corner: no model of this
# name exists.
set expected_fault {model .*lathe_ras_tt_unwritten.lib not found}
dict set model_files tt $views_dir/work/cases/lathe_ras_tt_unwritten.lib
