# ------------------------------------------------------------------------------
# fpcheck_aspect.tcl  Die of the earlier 1.37 to 1 outline
# ------------------------------------------------------------------------------

# The floorplan check must fail: the die keeps its width and grows to
# 1.37 to 1, outside 0.05 of the 1.5 to 1 target.
set block [current_block]
set die   [$block getDieArea]
set tall  [odb::Rect]
$tall init [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + round([$die dx] / 1.37)}]
$block setDieArea $tall
