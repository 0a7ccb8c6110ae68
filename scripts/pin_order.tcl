# ------------------------------------------------------------------------------
# pin_order.tcl  Pin order of the final layout as CSV
# ------------------------------------------------------------------------------

source flow/settings.tcl
source flow/lib/common.tcl

set database  [expr {[info exists ::env(PIN_ORDER_DB)]   ? $::env(PIN_ORDER_DB)   : "$build_dir/6_final.odb"}]
set pin_file  [expr {[info exists ::env(PIN_ORDER_FILE)] ? $::env(PIN_ORDER_FILE) : "build/views/lathe_ras_pins.csv"}]

read_kit 0
read_db $database

set block [current_block]
set die   [$block getDieArea]

# ==============================================================================
# Pins by edge
# ==============================================================================

set rows [dict create south {} east {} north {} west {}]
set count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name  [$bterm getName]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {[llength $boxes] != 1} {
    fail "port $name has [llength $boxes] pin shapes, not one"
  }
  set box [lindex $boxes 0]
  if {[$box yMin] == [$die yMin]} {
    set side south
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
  } elseif {[$box yMax] == [$die yMax]} {
    set side north
  } elseif {[$box xMin] == [$die xMin]} {
    set side west
  } else {
    fail "port $name does not touch the die edge"
  }
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set along [expr {$side in {south north} ? $x : $y}]
  dict lappend rows $side [list $along $name [string tolower [$bterm getIoType]] $side \
    [[$box getTechLayer] getName] [format %.3f $x] [format %.3f $y]]
  incr count
}

# ==============================================================================
# File
# ==============================================================================

# South and north run west to east, east and west run south to north.
file mkdir [file dirname $pin_file]
set handle [open $pin_file w]
puts $handle "port,direction,side,layer,x_um,y_um"
dict for {side list} $rows {
  foreach row [lsort -real -index 0 $list] {
    puts $handle [join [lrange $row 1 end] ,]
  }
}
close $handle

dict for {side list} $rows {
  puts [format "%-6s %5d pins" $side [llength $list]]
}
puts "wrote $pin_file, $count pins"
