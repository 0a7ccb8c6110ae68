# ------------------------------------------------------------------------------
# fpcheck_pin_side.tcl  Scheduler pin moved to the north edge
# ------------------------------------------------------------------------------

# The floorplan check must fail: scheduler pins belong on the west edge.
set die [[current_block] getDieArea]
place_pin -pin_name sch_cmd_valid -layer M5 -force_to_die_boundary \
  -location [list [microns [expr {[$die xMin] + [$die dx] / 3}]] [microns [$die yMax]]]
