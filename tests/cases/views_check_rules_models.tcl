# ------------------------------------------------------------------------------
# views_check_rules_models.tcl  Extraction rules with three process models
# ------------------------------------------------------------------------------

# The views check must fail: with three models in the rules, one SPEF no
# longer serves every corner.
set expected_fault {hold 3 models, so one SPEF cannot serve every corner}
set extraction_rules $views_dir/work/cases/three_models.rules
file mkdir [file dirname $extraction_rules]
set handle [open $extraction_rules w]
puts $handle "Extraction Rules for OpenRCX\n\nDIAGMODEL ON\n\nLayerCount 10\nDensityRate 3  0 1 2"
close $handle
