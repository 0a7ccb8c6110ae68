# ------------------------------------------------------------------------------
# eco.tcl  Procedures of the functional ECO stage
# ------------------------------------------------------------------------------

# ==============================================================================
# Patched netlist
# ==============================================================================

# One flat module of cells, as synthesis writes it. Cells, their pins with
# direction and net, the driver of every net and the port bits are kept in
# the array patch. Bus pins of the macros are given as concatenations,
# most significant bit first.
proc read_patch_netlist {file} {
  global patch
  array unset patch
  if {[catch {open $file r} handle]} {
    fail "patched netlist $file: $handle"
  }
  set text [read $handle]
  close $handle
  regsub -all {/\*.*?\*/} $text " " text
  regsub -all -line {//.*$} $text "" text
  if {[regexp {\\[^\s]*;} $text name]} {
    fail "patched netlist: escaped name with a semicolon: $name"
  }

  set db [ord::get_db]
  set patch(cells)   {}
  set patch(inputs)  {}
  set patch(outputs) {}
  set modules 0
  foreach statement [split $text ";"] {
    set statement [string trim $statement]
    if {[regexp {^endmodule\s*(.*)$} $statement -> rest]} {
      set statement [string trim $rest]
    }
    if {$statement eq ""} {
      continue
    }
    if {[regexp {^module\s} $statement]} {
      incr modules
      continue
    }
    if {[regexp {^(input|output|inout|wire)\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$} $statement -> kind msb lsb names]} {
      if {$kind eq "inout"} {
        fail "patched netlist: inout ports are not handled ($names)"
      }
      if {$kind eq "wire"} {
        continue
      }
      foreach name [split $names ,] {
        set name [patch_net_name $name]
        if {$msb eq ""} {
          lappend patch(${kind}s) $name
          continue
        }
        for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
          lappend patch(${kind}s) "$name\[$bit\]"
        }
      }
      continue
    }
    if {[regexp {^assign\s} $statement]} {
      fail "patched netlist: assign statements are not handled ($statement)"
    }
    if {![regexp {^(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$} $statement -> master_name inst pins]} {
      fail "patched netlist: statement not understood: [string range $statement 0 120]"
    }
    set inst   [patch_net_name $inst]
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      fail "patched netlist: cell $inst of unknown master $master_name"
    }
    lappend patch(cells) $inst
    set patch(master,$inst) $master_name
    set patch(pins,$inst) {}
    set pin_pattern {\.(\w+)\s*\(\s*(\{[^{}]*\}|[^()]*?)\s*\)}
    if {[string trim [string map {, ""} [regsub -all $pin_pattern $pins ""]]] ne ""} {
      fail "patched netlist: pins of $inst not understood: [string range $pins 0 80]"
    }
    foreach {whole pin expression} [regexp -all -inline $pin_pattern $pins] {
      if {[string index $expression 0] eq "\{"} {
        set bits {}
        foreach element [split [string range $expression 1 end-1] ,] {
          lappend bits {*}[patch_bits $element]
        }
        set width [llength $bits]
        set names {}
        for {set index 0} {$index < $width} {incr index} {
          lappend names "$pin\[[expr {$width - 1 - $index}]\]"
        }
      } elseif {$expression eq ""} {
        continue
      } else {
        set bits  [patch_bits $expression]
        set names [list $pin]
      }
      foreach name $names net $bits {
        set mterm [$master findMTerm $name]
        if {$mterm eq "NULL"} {
          fail "patched netlist: $master_name has no pin $name ($inst)"
        }
        if {[$mterm getSigType] in {POWER GROUND}} {
          continue
        }
        set direction [$mterm getIoType]
        lappend patch(pins,$inst) [list $name $net $direction]
        if {$direction eq "OUTPUT"} {
          if {[info exists patch(driver,$net)]} {
            fail "patched netlist: net $net has two drivers"
          }
          set patch(driver,$net) [list $inst $name]
        }
      }
    }
  }
  if {$modules != 1} {
    fail "patched netlist $file holds $modules modules, not one flat top"
  }
  foreach bit $patch(inputs) {
    set patch(input,$bit) 1
  }
  puts "patched netlist: [llength $patch(cells)] cells, [llength $patch(inputs)] input and [llength $patch(outputs)] output bits"
}

proc patch_net_name {raw} {
  set raw [string trim $raw]
  if {[string index $raw 0] eq "\\"} {
    return [string range $raw 1 end]
  }
  return [regsub -all {\s} $raw ""]
}

# Bits of one connection, most significant first; constants as 1'b0 and 1'b1
proc patch_bits {expression} {
  set expression [string trim $expression]
  if {[regexp {^(\d+)'[bB]([01]+)$} $expression -> width digits]} {
    set bits {}
    set digits [format %0${width}s $digits]
    foreach digit [split [string range $digits end-[expr {$width - 1}] end] ""] {
      lappend bits "1'b$digit"
    }
    return $bits
  }
  if {[regexp {^(\d+)'[hHdD]} $expression]} {
    fail "patched netlist: constant $expression is not written in binary"
  }
  return [list [patch_net_name $expression]]
}

proc is_sequential_master {name} {
  return [regexp {^(DFF|SDF|ASYNC|DHL|DLL|ICG)} $name]
}

proc is_macro_master {name} {
  return [[[ord::get_db] findMaster $name] isBlock]
}

# Instance of the layout by its plain hierarchical name, or NULL
proc layout_inst {path} {
  set block [current_block]
  set inst [$block findInst [string map {/ \\/ [ \\[ ] \\]} $path]]
  if {$inst eq "NULL"} {
    set inst [$block findInst $path]
  }
  return $inst
}

proc layout_name {path} {
  return [string map {/ \\/ [ \\[ ] \\]} $path]
}

# ==============================================================================
# Edits that respect dont_touch
# ==============================================================================

# The port buffers and the launch flops' nets carry dont_touch, which the
# database enforces on every connection. An edit lifts it for the one call.
proc eco_connect {iterm net} {
  set inst [$iterm getInst]
  set inst_held [$inst isDoNotTouch]
  set net_held  [$net isDoNotTouch]
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set old_held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_held
  }
  $iterm connect $net
  $inst setDoNotTouch $inst_held
  $net setDoNotTouch $net_held
}

# ==============================================================================
# Cones
# ==============================================================================

# Layout net that carries a net of the patched netlist. The fan-in is
# copied gate by gate until it meets a register or macro of the layout
# (matched by name and pin), an input port (on its buffer's inner net) or
# a new register. eco(map) keeps what was copied, so shared logic is
# copied once.
proc eco_net {pnet} {
  global patch eco
  if {[dict exists $eco(map) $pnet]} {
    return [dict get $eco(map) $pnet]
  }
  set block [current_block]

  if {[regexp {^1'b([01])$} $pnet -> value]} {
    set master [[ord::get_db] findMaster [expr {$value ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]]
    set tie [odb::dbInst_create $block $master [eco_name cell]]
    set net [odb::dbNet_create $block [eco_name net]]
    [$tie findITerm [expr {$value ? "H" : "L"}]] connect $net
    lappend eco(cells) $tie
    return $net
  }

  if {[info exists patch(input,$pnet)]} {
    set bterm [$block findBTerm $pnet]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      fail "input port $pnet of the patched netlist is not in the layout"
    }
    # An inverter at a port (scan_en has one from repair) would turn the
    # bit over, so only a buffer's output stands for the port.
    lassign [port_buffers [list $pnet]] buffers missing
    if {[dict exists $buffers $pnet] && [string match BUF* [[[dict get $buffers $pnet] getMaster] getName]]} {
      set net [[[dict get $buffers $pnet] findITerm Y] getNet]
    } else {
      set net [$bterm getNet]
    }
    dict set eco(map) $pnet $net
    return $net
  }

  if {![info exists patch(driver,$pnet)]} {
    fail "net $pnet of the patched netlist has no driver"
  }
  lassign $patch(driver,$pnet) source pin
  set master $patch(master,$source)

  if {[dict exists $eco(registers) $source]} {
    set inst [dict get $eco(registers) $source]
    set net  [[$inst findITerm $pin] getNet]
    dict set eco(map) $pnet $net
    return $net
  }
  if {[is_sequential_master $master] || [is_macro_master $master]} {
    set inst [layout_inst $source]
    if {$inst eq "NULL"} {
      fail "$source/$pin feeds the change but is neither in the layout nor a new register"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      fail "[plain_name $inst] of [[$inst getMaster] getName] has no pin $pin, which $master has"
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [eco_name net]]
      eco_connect $iterm $net
    }
    dict set eco(map) $pnet $net
    return $net
  }

  # A gate: its outputs first, so a loop through it ends here
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster $master] [eco_name cell]]
  lappend eco(cells) $gate
  foreach item $patch(pins,$source) {
    lassign $item name net direction
    if {$direction eq "OUTPUT"} {
      set copy [odb::dbNet_create $block [eco_name net]]
      [$gate findITerm $name] connect $copy
      dict set eco(map) $net $copy
    }
  }
  foreach item $patch(pins,$source) {
    lassign $item name net direction
    if {$direction eq "INPUT"} {
      eco_connect [$gate findITerm $name] [eco_net $net]
    }
  }
  return [dict get $eco(map) $pnet]
}

proc eco_name {kind} {
  global eco
  incr eco(count)
  return "$eco(prefix)${kind}_$eco(count)"
}

# Whether the fan-in of a patched net reaches a new register
proc reaches_new_register {pnet} {
  global patch eco
  if {[dict exists $eco(reach) $pnet]} {
    return [dict get $eco(reach) $pnet]
  }
  dict set eco(reach) $pnet 0
  if {[info exists patch(input,$pnet)] || ![info exists patch(driver,$pnet)]} {
    return 0
  }
  set source [lindex $patch(driver,$pnet) 0]
  if {[dict exists $eco(registers) $source]} {
    dict set eco(reach) $pnet 1
    return 1
  }
  set master $patch(master,$source)
  if {[is_sequential_master $master] || [is_macro_master $master]} {
    return 0
  }
  foreach item $patch(pins,$source) {
    lassign $item name net direction
    if {$direction eq "INPUT" && [reaches_new_register $net]} {
      dict set eco(reach) $pnet 1
      return 1
    }
  }
  return 0
}

# New registers in the fan-in of a patched net, to the first register or
# macro on each path
proc new_registers_in_cone {pnet {seen {}}} {
  global patch eco
  if {[info exists patch(input,$pnet)] || ![info exists patch(driver,$pnet)]} {
    return {}
  }
  set source [lindex $patch(driver,$pnet) 0]
  if {[dict exists $eco(registers) $source]} {
    return [list $source]
  }
  set master $patch(master,$source)
  if {[is_sequential_master $master] || [is_macro_master $master]} {
    return {}
  }
  set found {}
  foreach item $patch(pins,$source) {
    lassign $item name net direction
    if {$direction eq "INPUT"} {
      lappend found {*}[new_registers_in_cone $net]
    }
  }
  return [lsort -unique $found]
}

# Cells left driving nothing, from a net that lost its load, back through
# gates whose outputs all went unread. Registers and macros stay.
proc sweep_dead {net} {
  set block [current_block]
  set removed {}
  set queue [list [$net getName]]
  while {[llength $queue] > 0} {
    set net   [$block findNet [lindex $queue 0]]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 0} {
      continue
    }
    if {$driver eq "" || [is_sequential_master [[$driver getMaster] getName]] || [[$driver getMaster] isBlock]} {
      if {$driver eq ""} {
        odb::dbNet_destroy $net
      }
      continue
    }
    set read 0
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
        foreach other [[$iterm getNet] getITerms] {
          if {[$other isInputSignal]} {
            set read 1
          }
        }
      }
    }
    if {$read} {
      continue
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [[$iterm getNet] getName]
        lappend ::eco(unloaded) [[$iterm getNet] getName]
      }
    }
    lappend removed [plain_name $driver]
    $driver setDoNotTouch 0
    odb::dbInst_destroy $driver
    $net setDoNotTouch 0
    odb::dbNet_destroy $net
    lappend queue {*}$inputs
  }
  return $removed
}

# ==============================================================================
# Clock and scan enable leaves
# ==============================================================================

# Nets below a clock root reached through buffers and inverters only, as
# tree_nets walks them from a port, here from a gate's or mux's output
proc net_tree {root} {
  set nets  [dict create [$root getName] 0]
  set queue [list $root]
  while {[llength $queue] > 0} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![is_repeater $inst]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" &&
            ![dict exists $nets [[$output getNet] getName]]} {
          dict set nets [[$output getNet] getName] 1
          lappend queue [$output getNet]
        }
      }
    }
  }
  return [dict keys $nets]
}

# Layout net that a new register's clock pin hangs from: the patched
# clock net is followed back through buffers to a port or to a cell that
# the layout has under the same name.
proc clock_root {pnet} {
  global patch
  set block [current_block]
  while {1} {
    if {[info exists patch(input,$pnet)]} {
      return [list port $pnet]
    }
    if {![info exists patch(driver,$pnet)]} {
      fail "clock net $pnet of the patched netlist has no driver"
    }
    lassign $patch(driver,$pnet) source pin
    set inst [layout_inst $source]
    if {$inst ne "NULL" && [$inst findITerm $pin] ne "NULL" && [[$inst findITerm $pin] getNet] ne "NULL"} {
      return [list net [[$inst findITerm $pin] getNet]]
    }
    if {![string match BUF* $patch(master,$source)]} {
      fail "clock net $pnet comes from $source ($patch(master,$source)), which the layout lacks"
    }
    foreach item $patch(pins,$source) {
      lassign $item name net direction
      if {$direction eq "INPUT"} {
        set pnet $net
      }
    }
  }
}

# ==============================================================================
# Placement
# ==============================================================================

# Each new cell goes to the centroid of the pins it connects to: the
# driver of each net it reads and the loads of each net it drives, ports
# included. Cells that only meet other new cells settle over a few rounds.
proc place_at_centroids {cells rounds} {
  set block [current_block]
  lassign [list [[$block getCoreArea] xMin] [[$block getCoreArea] yMin] [[$block getCoreArea] xMax] [[$block getCoreArea] yMax]] core_x0 core_y0 core_x1 core_y1
  set position {}
  foreach inst $cells {
    dict set position $inst [list [expr {($core_x0 + $core_x1) / 2}] [expr {($core_y0 + $core_y1) / 2}] 0]
  }
  for {set round 0} {$round < $rounds} {incr round} {
    foreach inst $cells {
      set sum_x 0.0
      set sum_y 0.0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || !([$iterm isInputSignal] || [$iterm isOutputSignal])} {
          continue
        }
        set reading [$iterm isInputSignal]
        foreach other [$net getITerms] {
          set peer [$other getInst]
          if {$peer eq $inst || ($reading && ![$other isOutputSignal]) || (!$reading && ![$other isInputSignal])} {
            continue
          }
          if {[dict exists $position $peer]} {
            lassign [dict get $position $peer] px py known
            if {!$known} {
              continue
            }
          } else {
            lassign [inst_centre $peer] px py
          }
          set sum_x [expr {$sum_x + $px}]
          set sum_y [expr {$sum_y + $py}]
          incr count
        }
        foreach bterm [$net getBTerms] {
          set box [$bterm getBBox]
          set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
          set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
          incr count
        }
      }
      if {$count > 0} {
        dict set position $inst [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}] 1]
      }
    }
  }
  set site [dbu $::site_width]
  set row  [dbu $::row_height]
  dict for {inst place} $position {
    lassign $place x y
    set width [[$inst getMaster] getWidth]
    set x [expr {max($core_x0, min($core_x1 - $width, $x - $width / 2))}]
    set y [expr {max($core_y0, min($core_y1 - $row, $y - $row / 2))}]
    set x [expr {$core_x0 + ($x - $core_x0) / $site * $site}]
    set y [expr {$core_y0 + ($y - $core_y0) / $row * $row}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
}

# ==============================================================================
# Fill
# ==============================================================================

# Fill is taken out whole before legalization and put back afterwards
# wherever no new or moved cell took its place, with its own name, so
# the rows change only around the edit.
proc take_out_fill {} {
  set fill [fill_masters]
  set kept {}
  foreach inst [[current_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $fill} {
      lappend kept [list [$inst getName] $master {*}[$inst getLocation] [$inst getOrient]]
      odb::dbInst_destroy $inst
    }
  }
  return $kept
}

proc put_back_fill {kept} {
  set block [current_block]
  set db    [ord::get_db]
  set row   [dbu $::row_height]
  set fill  [fill_masters]
  set taken {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $fill} {
      continue
    }
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row} {
      dict lappend taken [expr {$y / $row}] [list [$box xMin] [$box xMax]]
    }
  }
  set restored 0
  set dropped  {}
  foreach item $kept {
    lassign $item name master_name x y orient
    set master [$db findMaster $master_name]
    set x1 [expr {$x + [$master getWidth]}]
    set free 1
    if {[dict exists $taken [expr {$y / $row}]]} {
      foreach span [dict get $taken [expr {$y / $row}]] {
        if {[lindex $span 0] < $x1 && $x < [lindex $span 1]} {
          set free 0
          break
        }
      }
    }
    if {!$free} {
      lappend dropped $name
      continue
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
  }
  return [list $restored $dropped]
}

# ==============================================================================
# Figures
# ==============================================================================

# Master and origin of every cell but fill, by name
proc cell_snapshot {} {
  set fill [fill_masters]
  set cells {}
  foreach inst [[current_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $fill} {
      dict set cells [$inst getName] [list $master {*}[$inst getLocation]]
    }
  }
  return $cells
}

proc compare_snapshot {before} {
  set after [cell_snapshot]
  set added {}
  set removed {}
  set resized {}
  set moved {}
  dict for {name item} $after {
    if {![dict exists $before $name]} {
      lappend added $name
      continue
    }
    lassign [dict get $before $name] master x y
    lassign $item new_master new_x new_y
    if {$master ne $new_master} {
      lappend resized $name
    }
    if {$x != $new_x || $y != $new_y} {
      lappend moved $name
    }
  }
  dict for {name item} $before {
    if {![dict exists $after $name]} {
      lappend removed $name
    }
  }
  return [dict create added $added removed $removed resized $resized moved $moved]
}

# Setup in shift mode, which the stages' timing summary leaves out
proc shift_setup {corners} {
  set text ""
  foreach corner [string tolower $corners] {
    append text [format "shift %s  setup %7.1f ps\n" [string toupper $corner] [worst_slack shift_$corner max]]
  }
  return $text
}

# Signal nets whose wires are destroyed, so the router takes them again
proc unroute_nets {nets} {
  set count 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

proc cell_nets {insts} {
  set nets {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  return [dict values $nets]
}

# ==============================================================================
# Spreading and clock leaves
# ==============================================================================

# Each new cell goes to the nearest bin of bin_um that still has room
# for it at the target density, counting the held cells and macros. A
# region (x0 y0 x1 y1 in um, and a density) lowers the target inside it.
proc spread_to_free_bins {cells bin_um target {regions {}}} {
  set block [current_block]
  set core  [$block getCoreArea]
  set bin   [expr {int([dbu $bin_um])}]
  set x0 [$core xMin]
  set y0 [$core yMin]
  set columns [expr {([$core xMax] - $x0 + $bin - 1) / $bin}]
  set rows    [expr {([$core yMax] - $y0 + $bin - 1) / $bin}]
  set fill [fill_masters]
  set new {}
  foreach inst $cells {
    dict set new $inst 1
  }

  # Room left in each bin at the target density, macros and held cells taken out
  set used {}
  foreach inst [$block getInsts] {
    if {[dict exists $new $inst] || [[$inst getMaster] getName] in $fill} {
      continue
    }
    set box [$inst getBBox]
    set column_first [expr {max(0, ([$box xMin] - $x0) / $bin)}]
    set column_last  [expr {min($columns - 1, ([$box xMax] - 1 - $x0) / $bin)}]
    set row_first    [expr {max(0, ([$box yMin] - $y0) / $bin)}]
    set row_last     [expr {min($rows - 1, ([$box yMax] - 1 - $y0) / $bin)}]
    for {set c $column_first} {$c <= $column_last} {incr c} {
      for {set r $row_first} {$r <= $row_last} {incr r} {
        set bx0 [expr {max([$box xMin], $x0 + $c * $bin)}]
        set bx1 [expr {min([$box xMax], $x0 + ($c + 1) * $bin)}]
        set by0 [expr {max([$box yMin], $y0 + $r * $bin)}]
        set by1 [expr {min([$box yMax], $y0 + ($r + 1) * $bin)}]
        if {$bx1 > $bx0 && $by1 > $by0} {
          set key "$c $r"
          set before [expr {[dict exists $used $key] ? [dict get $used $key] : 0.0}]
          dict set used $key [expr {$before + double($bx1 - $bx0) * ($by1 - $by0)}]
        }
      }
    }
  }
  set capacity [expr {double($bin) * $bin * $target}]

  set moved 0
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $cells] {
    set box  [$inst getBBox]
    set area [expr {double([$box dx]) * [$box dy]}]
    set c0 [expr {min($columns - 1, max(0, ([$box xMin] - $x0) / $bin))}]
    set r0 [expr {min($rows - 1, max(0, ([$box yMin] - $y0) / $bin))}]
    set found ""
    for {set ring 0} {$ring < max($columns, $rows) && $found eq ""} {incr ring} {
      for {set dc -$ring} {$dc <= $ring && $found eq ""} {incr dc} {
        set reach [expr {$ring - abs($dc)}]
        foreach dr [lsort -unique [list -$reach $reach]] {
          set c [expr {$c0 + $dc}]
          set r [expr {$r0 + $dr}]
          if {$c < 0 || $r < 0 || $c >= $columns || $r >= $rows} {
            continue
          }
          set density $target
          set cx [microns [expr {$x0 + $c * $bin + $bin / 2}]]
          set cy [microns [expr {$y0 + $r * $bin + $bin / 2}]]
          foreach region $regions {
            lassign $region ax0 ay0 ax1 ay1 region_density
            if {$cx >= $ax0 && $cx <= $ax1 && $cy >= $ay0 && $cy <= $ay1} {
              set density [expr {min($density, $region_density)}]
            }
          }
          set taken [expr {[dict exists $used "$c $r"] ? [dict get $used "$c $r"] : 0.0}]
          if {$taken + $area <= double($bin) * $bin * $density} {
            set found "$c $r"
            break
          }
        }
      }
    }
    if {$found eq ""} {
      fail "no bin has room for [$inst getName]"
    }
    dict set used $found [expr {([dict exists $used $found] ? [dict get $used $found] : 0.0) + $area}]
    lassign $found c r
    if {$c != $c0 || $r != $r0} {
      incr moved
      $inst setLocation [expr {int($x0 + $c * $bin + $bin / 2)}] [expr {int($y0 + $r * $bin + $bin / 2)}]
    }
  }
  return $moved
}

# Leaf net of the register clock pin nearest a point among the given
# nets, with that pin's distance
proc nearest_leaf {names x y} {
  set block [current_block]
  set best ""
  set best_distance 0
  foreach name $names {
    set net [$block findNet $name]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] ne "CLK" || ![is_register $inst] || ![$inst isPlaced]} {
        continue
      }
      lassign [inst_centre $inst] cx cy
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    fail "no leaf net has a register near [microns $x], [microns $y]"
  }
  return [list $best $best_distance]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

# Groups of at most size cells, each within radius um of its first, taken
# from the lowest x upward
proc groups_by_place {insts size radius} {
  set left {}
  foreach inst $insts {
    lassign [inst_centre $inst] x y
    lappend left [list $inst $x $y]
  }
  set left   [lsort -integer -index 1 $left]
  set limit  [dbu $radius]
  set groups {}
  while {[llength $left] > 0} {
    lassign [lindex $left 0] seed sx sy
    set ranked {}
    foreach item $left {
      lassign $item inst x y
      lappend ranked [list $inst [expr {abs($x - $sx) + abs($y - $sy)}]]
    }
    set group {}
    foreach item [lsort -integer -index 1 $ranked] {
      lassign $item inst distance
      if {[llength $group] < $size && $distance <= $limit} {
        lappend group $inst
      }
    }
    lappend groups $group
    set kept {}
    foreach item $left {
      if {[lindex $item 0] ni $group} {
        lappend kept $item
      }
    }
    set left $kept
  }
  return $groups
}

# A copy of a leaf's buffer, fed from the leaf buffer's own input net and
# placed beside it, so that the parent net gains only a short stub
proc copy_leaf_buffer {driver pins} {
  global eco
  set block [current_block]
  set input_net ""
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set input_net [$iterm getNet]
      set input_pin [[$iterm getMTerm] getName]
    }
    if {[$iterm isOutputSignal]} {
      set output_pin [[$iterm getMTerm] getName]
    }
  }
  if {$input_net eq ""} {
    fail "leaf buffer [$driver getName] has no input net"
  }
  set copy [odb::dbInst_create $block [$driver getMaster] [eco_name cell]]
  set net  [odb::dbNet_create $block [eco_name net]]
  $net setSigType CLOCK
  eco_connect [$copy findITerm $input_pin] $input_net
  eco_connect [$copy findITerm $output_pin] $net
  foreach pin $pins {
    eco_connect $pin $net
  }
  $copy setLocation {*}[$driver getLocation]
  $copy setPlacementStatus PLACED
  return $copy
}

# ==============================================================================
# Routing
# ==============================================================================

# Fill goes back once the global route is updated, ahead of the detailed
# route, so the router sees the decap cells' M1.
proc route_changes {stage fill_kept} {
  global report_dir signal_layers eco route_calls
  with_output_to_variable route_log {
    global_route -verbose
  }
  puts $route_log
  # The whole layout is routed globally again, because the incremental
  # route of the first runs left overflow where the change's nets cross the
  # centre (runs X1 to X4). The detailed router keeps the existing wires
  # and routes only nets without one.
  set overflow [route_overflow $route_log]
  puts "global route at $stage: $overflow tracks of overflow"
  if {$overflow > 0} {
    fail "global route overflow of $overflow tracks at $stage"
  }
  lassign [put_back_fill $fill_kept] restored dropped
  filler_placement -prefix $eco(prefix)fill_ [fill_masters]
  global_connect
  puts "fill at $stage: $restored cells put back, [llength $dropped] gave way"
  lappend eco(dropped_fill) {*}$dropped
  if {[catch {check_placement -verbose -report_file_name $report_dir/${stage}_check_placement.rpt} message]} {
    fail "check_placement at $stage: $message"
  }
  set bottom_layer [lindex [split $signal_layers -] 0]
  set top_layer    [lindex [split $signal_layers -] 1]
  set drc_report   $report_dir/${stage}_drc.rpt

  # The router ends a call once its count stops falling; a further call
  # goes on from the wires it left, so calls are repeated while they gain.
  set best_count -1
  for {set call 1} {$call <= $route_calls} {incr call} {
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
      -output_drc $drc_report -verbose 1
    set marker_count 0
    dict for {key count} [count_markers $drc_report] {
      incr marker_count $count
    }
    puts "detailed route at $stage, call $call: $marker_count violations"
    if {$marker_count == 0 || ($best_count >= 0 && $marker_count >= $best_count)} {
      break
    }
    set best_count $marker_count
  }
  if {$marker_count > 0} {
    fail "$marker_count router violations at $stage (see $drc_report)"
  }
  return $overflow
}
