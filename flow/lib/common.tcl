# ------------------------------------------------------------------------------
# common.tcl  Procedures shared by the layout stages
# ------------------------------------------------------------------------------

proc fail {message} {
  puts "ERROR: $message"
  exit 1
}

# Starting utilization, in percent, of cells and macros of the given areas
# (um2) on the frozen outline; stops the stage outside the band around the
# target utilization. Settings give the outline, target and band.
proc check_frozen_utilization {cell_area macro_area} {
  global frozen_rows frozen_sites row_height site_width target_utilization utilization_band
  set core_area   [expr {$frozen_rows * $row_height * $frozen_sites * $site_width}]
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  if {abs($utilization - 100.0 * $target_utilization) > $utilization_band} {
    fail [format "the frozen outline of %d rows of %d sites gives %.2f %% utilization, more than %.0f point from %.0f %%" \
      $frozen_rows $frozen_sites $utilization $utilization_band [expr {100 * $target_utilization}]]
  }
  return $utilization
}

proc current_block {} {
  return [[[ord::get_db] getChip] getBlock]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[current_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[current_block] getDbUnitsPerMicron])}]
}

# ==============================================================================
# Libraries and constraints
# ==============================================================================

proc read_kit {{with_liberty 1}} {
  global tech_lef cell_lefs macro_lefs slow_libs macro_libs
  read_lef $tech_lef
  foreach file [concat $cell_lefs $macro_lefs] {
    read_lef $file
  }
  if {$with_liberty} {
    foreach file [concat $slow_libs $macro_libs] {
      read_liberty $file
    }
  }
}

# The SDC reader only warns about an object that matches nothing, so the
# messages are collected and any such warning stops the stage.
proc read_constraints {file {mode ""}} {
  if {![file exists $file]} {
    fail "constraints $file not found"
  }
  if {$mode eq ""} {
    with_output_to_variable messages { read_sdc $file }
  } else {
    with_output_to_variable messages { read_sdc -mode $mode $file }
  }
  puts $messages
  foreach line [split $messages "\n"] {
    if {[regexp {not found|does nothing|matches nothing|ERROR|Error} $line]} {
      fail "constraints $file: $line"
    }
  }
}

# Every warning of check_setup counts: unconstrained endpoints, ports
# without a delay, unclocked registers, loops and ungated clock pins.
proc check_constraints {report} {
  with_output_to_variable messages { check_setup -verbose }
  set handle [open $report w]
  puts $handle $messages
  close $handle
  set faults {}
  foreach line [split $messages "\n"] {
    if {[regexp {^Warning} $line]} {
      lappend faults $line
    }
  }
  if {[llength $faults] > 0} {
    fail "check_setup: [join $faults {; }] (see $report)"
  }
  puts "check_setup: clean"
}

# ==============================================================================
# Macros
# ==============================================================================

proc macro_insts {} {
  set macros {}
  foreach inst [[current_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  return $macros
}

# Role of a macro from its master and hierarchical name: {fifo a 3},
# {wbuf b}, {cbuf a} or {count}
proc macro_role {inst} {
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  switch -glob -- $master {
    fakeregfile_64x64 {
      if {![regexp {u_rd_lane_([ab])\W.*?(\d+)\D*u_macro$} $name -> lane index]} {
        fail "FIFO macro $name has no lane and index in its name"
      }
      return [list fifo $lane $index]
    }
    fakeram7_64x256 {
      if {![regexp {u_(wbuf|cbuf)_([ab])} $name -> kind lane]} {
        fail "buffer macro $name has no buffer kind and lane in its name"
      }
      return [list $kind $lane]
    }
    fakeram7_256x32 {
      return [list count]
    }
  }
  fail "macro $name of master $master has no place in the floorplan"
}

proc find_macro {args} {
  foreach inst [macro_insts] {
    if {[macro_role $inst] eq $args} {
      return $inst
    }
  }
  fail "no macro of role $args"
}

# Macros inside the core, on the manufacturing grid, in a permitted
# orientation and clear of each other's keep-out
proc check_macros {halo} {
  set block [current_block]
  set grid  [[[ord::get_db] getTech] getManufacturingGrid]
  if {$grid <= 0} {
    set grid 1
  }
  set core  [$block getCoreArea]
  set macros [macro_insts]
  set keep  [dbu $halo]
  if {[llength $macros] != 15} {
    fail "expected 15 macros, found [llength $macros]"
  }
  foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    if {![$inst isFixed]} {
      fail "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      fail "macro $name lies outside the core"
    }
    foreach {x y} [$inst getOrigin] {}
    if {$x % $grid != 0 || $y % $grid != 0} {
      fail "macro $name is off the manufacturing grid"
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
      fail "macro $name is turned by a quarter ([$inst getOrient])"
    }
    if {[lindex [macro_role $inst] 0] eq "fifo" && [$inst getOrient] ni {MX R180}} {
      fail "FIFO macro $name must be MX or R180, is [$inst getOrient]"
    }
  }
  foreach first $macros {
    set a [$first getBBox]
    foreach second $macros {
      if {$first eq $second} {
        continue
      }
      set b [$second getBBox]
      if {[$a xMin] < [$b xMax] + $keep && [$b xMin] < [$a xMax] + $keep &&
          [$a yMin] < [$b yMax] + $keep && [$b yMin] < [$a yMax] + $keep} {
        fail "macros [$first getName] and [$second getName] overlap or share a keep-out"
      }
    }
  }
  puts "macros: [llength $macros] legal"
}

# ==============================================================================
# Supplies
# ==============================================================================

proc check_supplies {nets} {
  global_connect
  set open 0
  foreach inst [[current_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ni $nets} {
        if {$open < 10} {
          puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
        incr open
      }
    }
  }
  if {$open > 0} {
    fail "$open supply pins are not on a supply net"
  }
  foreach net $nets {
    if {[catch {check_power_grid -net $net} message]} {
      fail "power grid of $net: $message"
    }
  }
  puts "supplies: every pin connected, grid of [join $nets { and }] whole"
}

# ==============================================================================
# Clock domains
# ==============================================================================

# Clock ports that reach a clock pin, traced back through buffers,
# inverters, gates, the clock mux and the divider flop; kept per net
set clock_root_cache {}
proc clock_roots {iterm} {
  global clock_root_cache
  set start [$iterm getNet]
  if {$start ne "NULL" && [dict exists $clock_root_cache [$start getName]]} {
    return [dict get $clock_root_cache [$start getName]]
  }
  set roots {}
  set seen  {}
  set queue [list [$iterm getNet]]
  while {[llength $queue] > 0} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        lappend roots [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      set clock_pin [$inst findITerm CLK]
      if {$clock_pin ne "NULL"} {
        lappend queue [$clock_pin getNet]
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend queue [$input getNet]
        }
      }
    }
  }
  set roots [lsort -unique $roots]
  if {$start ne "NULL"} {
    dict set clock_root_cache [$start getName] $roots
  }
  return $roots
}

# Scan domain of a flop: the clock port named in scan_domains that its
# clock comes from; clk_cfg flops trace back to clk_core
proc scan_domain {inst} {
  global scan_domains
  set roots [clock_roots [$inst findITerm CLK]]
  set found {}
  foreach domain [dict keys $scan_domains] {
    if {$domain in $roots} {
      lappend found $domain
    }
  }
  if {[llength $found] != 1} {
    fail "flop [$inst getName] has clock roots {$roots}, not one scan domain"
  }
  return [lindex $found 0]
}

proc is_scan_flop {inst} {
  return [string match {SDF*} [[$inst getMaster] getName]]
}

# ==============================================================================
# Results
# ==============================================================================

# Ports whose net meets logic other than one buffer or inverter: the load of
# an input, the driver of an output. Ports of clock and constant nets,
# which reach many cells by design, are left to the caller.
proc port_buffers {ports} {
  set block [current_block]
  set buffers {}
  set missing {}
  foreach name $ports {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    set cells {}
    foreach iterm [$net getITerms] {
      if {([$bterm getIoType] eq "INPUT" && [$iterm isInputSignal]) ||
          ([$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal])} {
        lappend cells [$iterm getInst]
      }
    }
    if {[llength $cells] == 1 && [regexp {^(BUF|INV|CKINV)} [[[lindex $cells 0] getMaster] getName]]} {
      dict set buffers $name [lindex $cells 0]
    } else {
      lappend missing $name
    }
  }
  return [list $buffers $missing]
}

proc write_stage {name} {
  global build_dir
  file mkdir $build_dir
  write_db  $build_dir/$name.odb
  write_def $build_dir/$name.def
  puts "wrote $build_dir/$name.odb and $build_dir/$name.def"
}
