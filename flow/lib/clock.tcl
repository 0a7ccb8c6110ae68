# ------------------------------------------------------------------------------
# clock.tcl  Corners and clock tree procedures
# ------------------------------------------------------------------------------

# ==============================================================================
# Corners
# ==============================================================================

# Cell libraries of one corner (SS, TT or FF), named after the slow ones.
# The macros have a typical view only, which serves every corner.
proc corner_libs {corner} {
  global slow_libs macro_libs
  set files {}
  foreach file $slow_libs {
    set file [string map [list _SS_ _${corner}_] $file]
    if {![file exists $file]} {
      fail "library $file of corner $corner not found"
    }
    lappend files $file
  }
  return [concat $files $macro_libs]
}

# One timing corner per name, in lower case, each with its own libraries
proc read_corners {corners} {
  define_corners {*}[string tolower $corners]
  foreach corner $corners {
    foreach file [corner_libs $corner] {
      read_liberty -corner [string tolower $corner] $file
    }
  }
}

# Shift mode beside the functional one, after the tree, so that hold repair
# also sees the shift paths: the tester's PHY read inputs, whose budget
# starts at the clock's mean arrival, and the scan hops between clk_cfg and
# clk_core flops, which the clock mux clocks apart in this mode.
proc read_shift_mode {corners} {
  global shift_sdc
  read_constraints $shift_sdc shift
  foreach corner $corners {
    define_scene shift_[string tolower $corner] -mode shift -liberty [corner_libs $corner]
  }
  set_mode shift
  set_propagated_clock [all_clocks]
  set_mode func
}

# ==============================================================================
# Netlist lookups
# ==============================================================================

# The database keeps hierarchical names with escaped dividers, so an
# instance is looked up by its plain path.
proc find_inst {path} {
  set inst [[current_block] findInst [string map {/ \\/ [ \\[ ] \\]} $path]]
  if {$inst eq "NULL"} {
    set inst [[current_block] findInst $path]
  }
  if {$inst eq "NULL"} {
    fail "instance $path not found"
  }
  return $inst
}

proc plain_name {inst} {
  return [string map {\\/ / \\[ [ \\] ]} [$inst getName]]
}

proc is_register {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ==============================================================================
# Clock tree
# ==============================================================================

# Nets of a clock port's tree reached through buffers and inverters only,
# so a register on one of them runs ungated. Each net maps to its depth.
proc tree_nets {port} {
  set bterm [[current_block] findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "clock port $port not found"
  }
  set nets  [dict create [[$bterm getNet] getName] 0]
  set queue [list [$bterm getNet]]
  while {[llength $queue] > 0} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set depth [dict get $nets [$net getName]]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![is_repeater $inst]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" &&
            ![dict exists $nets [[$output getNet] getName]]} {
          dict set nets [[$output getNet] getName] [expr {$depth + 1}]
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $nets
}

# Clock net of the register nearest a point, among the ungated leaves of a
# port's tree
proc nearest_leaf {port x y {name_pattern *}} {
  set nets [tree_nets $port]
  set best ""
  set best_distance 0
  dict for {name depth} $nets {
    set net [[current_block] findNet $name]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] ne "CLK" || ![is_register $inst] ||
          ![string match $name_pattern [plain_name $inst]]} {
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
    fail "no ungated register of $port matches $name_pattern"
  }
  return $best
}

proc move_pin {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# ==============================================================================
# Arrivals
# ==============================================================================

proc sta_pin {name} {
  set pins [get_pins [string map {[ \\[ ] \\]} $name]]
  if {[llength $pins] != 1} {
    fail "pin $name not found"
  }
  return $pins
}

proc sta_port {name} {
  set ports [get_ports [string map {[ \\[ ] \\]} $name]]
  if {[llength $ports] != 1} {
    fail "port $name not found"
  }
  return $ports
}

# Early and late arrival of a clock edge (^ or v) at a pin or port in one
# corner, from the timer's arrival report; empty where that edge never comes
proc edge_arrival {object clock edge corner {transition r}} {
  with_output_to_variable text {
    report_arrival -scene $corner -digits 3 $object
  }
  foreach line [split $text "\n"] {
    if {[string first "($clock $edge) " $line] == 0 &&
        [regexp " $transition (\\S+):(\\S+)" $line -> early late] &&
        [string is double -strict $early] && [string is double -strict $late]} {
      return [list $early $late]
    }
  }
  return {}
}

# ==============================================================================
# Constraints after the tree
# ==============================================================================

# check_setup with port budgets on reference pins. The layout timer then
# takes an input port that drives nothing as an endpoint reached from its
# reference pin, and reports it unconstrained though no path leaves it.
# Such ports are listed in the report and pass. Every other warning, and
# every other unconstrained endpoint, fails the stage.
proc check_tree_constraints {report} {
  with_output_to_variable messages { check_setup -verbose }
  set faults {}
  set unread {}
  set endpoints 0
  foreach line [split $messages "\n"] {
    if {[regexp {^Warning: There (is|are) \d+ unconstrained endpoints?} $line]} {
      set endpoints 1
      continue
    }
    if {[regexp {^Warning} $line]} {
      set endpoints 0
      lappend faults $line
      continue
    }
    if {!$endpoints || ![regexp {^\s+(\S+)\s*$} $line -> name]} {
      set endpoints 0
      continue
    }
    set bterm [[current_block] findBTerm $name]
    if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT" &&
        ([$bterm getNet] eq "NULL" || [llength [[$bterm getNet] getITerms]] == 0)} {
      lappend unread $name
    } else {
      lappend faults "unconstrained endpoint $name"
    }
  }
  set handle [open $report w]
  puts $handle $messages
  puts $handle "unread inputs, budgets without a path: [llength $unread]"
  foreach name $unread {
    puts $handle "  $name"
  }
  close $handle
  if {[llength $faults] > 0} {
    fail "check_setup: [join $faults {; }] (see $report)"
  }
  puts "check_setup: clean but for [llength $unread] unread inputs ([join $unread { }])"
}
