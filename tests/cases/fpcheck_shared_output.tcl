# ------------------------------------------------------------------------------
# fpcheck_shared_output.tcl  Two output ports on one net
# ------------------------------------------------------------------------------

# The floorplan check must fail: mesh_rsp_tag[1] is moved onto the net of
# mesh_rsp_tag[0].
set block  [current_block]
set source [[$block findBTerm "mesh_rsp_tag\[0\]"] getNet]
set port   [$block findBTerm "mesh_rsp_tag\[1\]"]
$port disconnect
$port connect $source
