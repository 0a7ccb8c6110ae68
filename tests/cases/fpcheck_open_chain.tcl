# ------------------------------------------------------------------------------
# fpcheck_open_chain.tcl  Scan chain cut in the middle
# ------------------------------------------------------------------------------

# The floorplan check must fail: the chain through the cut stops short of its
# scan output and leaves the rest of its flops on no chain.
foreach inst [[current_block] getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set scan_input [$inst findITerm SI]
  set driver [[$scan_input getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match SDF* [[[$driver getInst] getMaster] getName]]} {
    puts "cutting the chain at [$inst getName]"
    $scan_input disconnect
    break
  }
}
