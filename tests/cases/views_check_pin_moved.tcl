# ------------------------------------------------------------------------------
# views_check_pin_moved.tcl  Pin order with one write pin moved
# ------------------------------------------------------------------------------

# The views check must fail: the abstract has no pin shape where this copy
# of the pin order puts phy_a_wr_data[3], 5 um east of its place.
set expected_fault {abstract pin phy_a_wr_data\[3\] has no M5 shape}
set moved_pins $views_dir/work/cases/lathe_ras_pins_moved.csv
file mkdir [file dirname $moved_pins]
set source [open $pin_file r]
set handle [open $moved_pins w]
while {[gets $source line] >= 0} {
  set row [split $line ,]
  if {[lindex $row 0] eq {phy_a_wr_data[3]}} {
    lset row 4 [format %.3f [expr {[lindex $row 4] + 5.0}]]
  }
  puts $handle [join $row ,]
}
close $source
close $handle
set pin_file $moved_pins
