# ------------------------------------------------------------------------------
# fpcheck_chain_end_port.tcl  Chain end also drives a functional output
# ------------------------------------------------------------------------------

# The floorplan check must fail: the last flop of chain 0 is made to drive
# mesh_rsp_valid as well as its scan output buffer.
set block  [current_block]
set buffer [[[$block findBTerm "scan_out\[0\]"] getNet] getFirstOutput]
set end    [[$buffer getInst] findITerm A]
set port   [$block findBTerm mesh_rsp_valid]
puts "moving mesh_rsp_valid onto [[$end getNet] getName]"
$port disconnect
$port connect [$end getNet]
