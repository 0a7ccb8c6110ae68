# ------------------------------------------------------------------------------
# fpcheck_quarter_turn.tcl  FIFO macro turned by a quarter
# ------------------------------------------------------------------------------

# The floorplan check must fail: a quarter turn puts the macro's pins on a
# horizontal edge.
set macro [find_macro fifo a 2]
$macro setPlacementStatus PLACED
$macro setOrient R90
