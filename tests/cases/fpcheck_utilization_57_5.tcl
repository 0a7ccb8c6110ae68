# ------------------------------------------------------------------------------
# fpcheck_utilization_57_5.tcl  Floorplan filled to 57.5% utilization
# ------------------------------------------------------------------------------

# The floorplan check must fail: unplaced scan flops are added to the
# floorplan until its standard cells and macros take 57.5% of the core,
# the starting utilization of release 1.0 on the frozen outline before the
# synthesis change of run U4.
set fill_block  [$floorplan_chip getBlock]
set fill_master [$floorplan_db findMaster SDFHx1_ASAP7_75t_L]
set fill_area   [expr {[microns [$fill_master getWidth]] * [microns [$fill_master getHeight]]}]
set used 0.0
foreach inst [$fill_block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
set fill_core [$fill_block getCoreArea]
set fill_core_area [expr {[microns [$fill_core dx]] * [microns [$fill_core dy]]}]
set count [expr {int(round((0.575 * $fill_core_area - $used) / $fill_area))}]
for {set i 0} {$i < $count} {incr i} {
  odb::dbInst_create $fill_block $fill_master case_fill_$i
}
puts [format "case: %d scan flops added, %.2f %% utilization" $count \
  [expr {100.0 * ($used + $count * $fill_area) / $fill_core_area}]]
