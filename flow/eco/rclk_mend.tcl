# ------------------------------------------------------------------------------
# rclk_mend.tcl  Read clock root and leaf repair on a routed layout
# ------------------------------------------------------------------------------

# Call with the fillers removed and an incremental global route started. The
# resized cells' pins move, so their nets lose their wires and are returned
# for the caller to route again.
proc mend_read_clock {port root_master leaf_master} {
  set block [current_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "read clock port $port not found"
  }

  # Root buffer
  set loads {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || ![is_repeater [[lindex $loads 0] getInst]]} {
    fail "$port does not drive exactly one root buffer"
  }
  set root [[lindex $loads 0] getInst]

  # Leaf buffers: tree buffers that drive only register or macro clock pins
  set leaves {}
  dict for {name depth} [tree_nets $port] {
    set net    [$block findNet $name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $depth == 0} {
      continue
    }
    set sinks 0
    set other 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_register $inst] || [[$inst getMaster] isBlock]} {
        incr sinks
      } else {
        incr other
      }
    }
    if {$sinks > 0 && $other == 0} {
      lappend leaves [$driver getInst]
    }
  }
  if {[llength $leaves] == 0} {
    fail "no leaf buffer found on the tree of $port"
  }

  foreach {kind name} [list root $root_master leaf $leaf_master] {
    set master($kind) [[ord::get_db] findMaster $name]
    if {$master($kind) eq "NULL"} {
      fail "$kind master $name not found"
    }
  }

  # Hold every other cell
  set mended [concat [list $root] $leaves]
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $mended $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }

  # Resized in place
  $root swapMaster $master(root)
  foreach inst $leaves {
    $inst swapMaster $master(leaf)
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }

  # Wires of the mended cells' nets are routed again
  set touched {}
  foreach inst $mended {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [lsearch -exact $touched $net] < 0} {
        lappend touched $net
      }
    }
  }
  foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts [format "%s mend: root %s %s, %d leaves %s, %d nets to route again" $port [$root getName] \
    $root_master [llength $leaves] $leaf_master [llength $touched]]
  return $touched
}
