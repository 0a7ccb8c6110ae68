# ------------------------------------------------------------------------------
# floorplan_utilization_57_5.tcl  Cells of 57.5% on the frozen outline
# ------------------------------------------------------------------------------

# The floorplan stage's utilization check must stop: 10,553 um2 of standard
# cells after scan replacement and 8,916 um2 of macros, the areas with which
# release 1.0 started on the frozen outline before the synthesis change of
# run U4 (57.5%, more than one point from 56%).
check_frozen_utilization 10553 8916
