# ------------------------------------------------------------------------------
# fpcheck.tcl  Floorplan and scan targets of the placed design
# ------------------------------------------------------------------------------

set settings_file  [expr {[info exists ::env(FPCHECK_SETTINGS)]  ? $::env(FPCHECK_SETTINGS)  : "flow/settings.tcl"}]
source $settings_file
source flow/lib/common.tcl

set floorplan_def  [expr {[info exists ::env(FPCHECK_FLOORPLAN)] ? $::env(FPCHECK_FLOORPLAN) : "$build_dir/1_floorplan.def"}]
set placed_def     [expr {[info exists ::env(FPCHECK_DEF)]       ? $::env(FPCHECK_DEF)       : "$build_dir/2_place.def"}]
set case_file      [expr {[info exists ::env(FPCHECK_CASE)]      ? $::env(FPCHECK_CASE)      : ""}]

# ==============================================================================
# Targets
# ==============================================================================

set utilization_target  56.0
set utilization_band     1.0
set aspect_target        1.5
set aspect_band          0.05
set signal_layer_range  {M1 M7}
set centre_tolerance     5.0
set chain_count         20
set chain_domains {
  clk_core {0 15}
  rclk_a   {16 17}
  rclk_b   {18 19}
}

set faults 0
proc miss {message} {
  global faults
  puts "FAIL: $message"
  incr faults
}
proc pass {message} {
  puts "pass: $message"
}

foreach file [list $floorplan_def $placed_def] {
  if {![file exists $file]} {
    fail "fpcheck cannot run: $file not found"
  }
}

# ==============================================================================
# Designs
# ==============================================================================

# The floorplan is read into a database of its own for the starting
# utilization; the placed design is the current one.
set lef_files [concat [list $tech_lef] $cell_lefs $macro_lefs]
set floorplan_db [odb::dbDatabase_create]
foreach file $lef_files {
  odb::read_lef $floorplan_db $file
}
set floorplan_chip [odb::read_def [$floorplan_db getTech] $floorplan_def]
if {$floorplan_chip eq "NULL"} {
  fail "fpcheck cannot run: $floorplan_def unreadable"
}

foreach file $lef_files {
  read_lef $file
}
read_def $placed_def
set block [current_block]

if {$case_file ne ""} {
  puts "applying $case_file"
  source $case_file
}

proc layer_number {name} {
  if {![regexp {^M(\d+)$} $name -> number]} {
    return -1
  }
  return $number
}

proc box_of {object} {
  set box [$object getBBox]
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc is_physical {master} {
  return [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]
}

set core [$block getCoreArea]
lassign [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]] core_x0 core_y0 core_x1 core_y1
set die  [$block getDieArea]
lassign [list [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]] die_x0 die_y0 die_x1 die_y1
set middle [expr {($core_x0 + $core_x1) / 2.0}]

# ==============================================================================
# Settings
# ==============================================================================

if {abs($target_utilization * 100.0 - $utilization_target) > 1e-6} {
  miss "settings: target utilization [expr {$target_utilization * 100}] %, not $utilization_target %"
} else {
  pass "settings: target utilization $utilization_target %"
}

lassign $signal_layer_range lowest highest
foreach {kind range} [list signal $signal_layers clock $clock_layers] {
  lassign [split $range -] bottom top
  if {[layer_number $bottom] < [layer_number $lowest] || [layer_number $top] > [layer_number $highest] || [layer_number $bottom] < 0} {
    miss "settings: $kind routing layers $range leave $lowest to $highest"
  } else {
    pass "settings: $kind routing layers $range"
  }
}

if {$scan_domains ne $chain_domains} {
  miss "settings: scan domains {$scan_domains}, not {$chain_domains}"
} else {
  pass "settings: $chain_count chains by clock domain"
}

# ==============================================================================
# Outline
# ==============================================================================

set floorplan_block [$floorplan_chip getBlock]
set area 0.0
foreach inst [$floorplan_block getInsts] {
  set master [$inst getMaster]
  if {[is_physical $master]} {
    continue
  }
  set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set floorplan_core [$floorplan_block getCoreArea]
set core_area [expr {[microns [$floorplan_core dx]] * [microns [$floorplan_core dy]]}]
set utilization [expr {100.0 * $area / $core_area}]
if {abs($utilization - $utilization_target) > $utilization_band} {
  miss [format "starting utilization %.1f %%, target %.0f +- %.0f" $utilization $utilization_target $utilization_band]
} else {
  pass [format "starting utilization %.1f %%" $utilization]
}

set die_width  [expr {$die_x1 - $die_x0}]
set die_height [expr {$die_y1 - $die_y0}]
set aspect [expr {$die_width / $die_height}]
if {abs($aspect - $aspect_target) > $aspect_band} {
  miss [format "die %.1f x %.1f um has aspect %.3f, target %.2f +- %.2f" $die_width $die_height $aspect $aspect_target $aspect_band]
} else {
  pass [format "die %.1f x %.1f um, aspect %.3f" $die_width $die_height $aspect]
}

# Least core height: the lane's outer edge stack of flop band, FIFO macro,
# copy buffer, write buffer and north band, with keep-outs
proc master_height {name} {
  return [microns [[[ord::get_db] findMaster $name] getHeight]]
}
set least_height [expr {($flop_band_rows + $north_band_rows) * $row_height \
  + [master_height fakeregfile_64x64] + 2 * [master_height fakeram7_64x256] + 6 * $macro_halo}]
set core_height [expr {$core_y1 - $core_y0}]
if {$core_height + 1e-6 < $least_height} {
  miss [format "core height %.1f um under the lane's edge stack of %.1f um" $core_height $least_height]
} else {
  pass [format "core height %.1f um holds the lane's edge stack of %.1f um" $core_height $least_height]
}

# ==============================================================================
# Macros
# ==============================================================================

set macros [macro_insts]
if {[llength $macros] != 15} {
  miss "[llength $macros] macros, not 15"
}
foreach inst $macros {
  set name   [$inst getName]
  set orient [$inst getOrient]
  set role   [macro_role $inst]
  lassign [box_of $inst] x0 y0 x1 y1
  set centre [expr {($x0 + $x1) / 2}]
  if {$orient ni {R0 MX MY R180}} {
    miss "macro $name is turned by a quarter ($orient)"
    continue
  }
  switch [lindex $role 0] {
    fifo {
      lassign $role kind lane index
      if {$orient ni {MX R180}} {
        miss "FIFO macro $name is $orient, not MX or R180"
      }
      set pins_x {}
      foreach device [list [expr {2 * $index}] [expr {2 * $index + 1}]] {
        for {set bit [expr {32 * $device}]} {$bit < 32 * ($device + 1)} {incr bit} {
          foreach direction {rd wr} {
            set bterm [$block findBTerm "phy_${lane}_${direction}_data\[$bit\]"]
            if {$bterm ne "NULL"} {
              lappend pins_x [expr {([lindex [box_of $bterm] 0] + [lindex [box_of $bterm] 2]) / 2}]
            }
          }
        }
      }
      set pins_x [lsort -real $pins_x]
      if {[llength $pins_x] != 128 || $centre < [lindex $pins_x 0] || $centre > [lindex $pins_x end]} {
        miss "FIFO macro $name does not stand over the pins of devices [expr {2 * $index}] and [expr {2 * $index + 1}]"
      }
    }
    wbuf - cbuf {
      set lane [lindex $role 1]
      set facing [expr {$lane eq "a" ? {MY R180} : {R0 MX}}]
      if {$orient ni $facing} {
        miss "buffer macro $name is $orient, its pins do not face the middle"
      }
      if {($lane eq "a" && $x0 > $core_x0 + $macro_halo) || ($lane eq "b" && $x1 < $core_x1 - $macro_halo)} {
        miss "buffer macro $name is not on its lane's outer edge"
      }
    }
    count {
      if {abs($centre - $middle) > $centre_tolerance} {
        miss "count macro $name is not at the middle"
      }
    }
  }
}

# Keep-outs: a halo on every macro, and no cell inside it
set cells_in_keep_out 0
set macro_boxes {}
foreach inst $macros {
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    miss "macro [$inst getName] has no keep-out"
    set margin $macro_halo
  } else {
    set margin [microns [expr {min([$halo xMin], [$halo yMin], [$halo xMax], [$halo yMax])}]]
    if {$margin + 1e-6 < $macro_halo} {
      miss "macro [$inst getName] keep-out $margin um under $macro_halo um"
    }
  }
  lassign [box_of $inst] x0 y0 x1 y1
  lappend macro_boxes [list [expr {$x0 - $macro_halo}] [expr {$y0 - $macro_halo}] [expr {$x1 + $macro_halo}] [expr {$y1 + $macro_halo}] [$inst getName]]
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [is_physical $master]} {
    continue
  }
  lassign [box_of $inst] x0 y0 x1 y1
  foreach box $macro_boxes {
    lassign $box mx0 my0 mx1 my1 name
    if {$x0 < $mx1 - 1e-6 && $x1 > $mx0 + 1e-6 && $y0 < $my1 - 1e-6 && $y1 > $my0 + 1e-6} {
      if {$cells_in_keep_out < 5} {
        puts "  [$inst getName] lies in the keep-out of $name"
      }
      incr cells_in_keep_out
    }
  }
}
if {$cells_in_keep_out > 0} {
  miss "$cells_in_keep_out cells in macro keep-outs"
} else {
  pass "[llength $macros] macros in permitted orientations, keep-outs clear"
}

# ==============================================================================
# Pins
# ==============================================================================

proc pin_side {bterm} {
  global die_x0 die_y0 die_x1 die_y1
  lassign [box_of $bterm] x0 y0 x1 y1
  set distances [list [expr {$y0 - $die_y0}] bottom [expr {$die_y1 - $y1}] top [expr {$x0 - $die_x0}] left [expr {$die_x1 - $x1}] right]
  set best [lindex [lsort -real -stride 2 -index 0 $distances] 1]
  return $best
}

proc expected_side {name} {
  switch -glob -- $name {
    mesh_*       { return top }
    clk_core     { return top }
    sch_*        { return left }
    phy_*        { return bottom }
    rclk_* - wclk_* { return bottom }
    default      { return right }
  }
}

set wrong_side 0
set wrong_layer 0
set bottom_pins {a {} b {}}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    miss "port $name has no pin"
    continue
  }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      set number [layer_number [[$box getTechLayer] getName]]
      if {$number < [layer_number $lowest] || $number > [layer_number $highest]} {
        incr wrong_layer
      }
    }
  }
  set side [pin_side $bterm]
  if {$side ne [expected_side $name]} {
    if {$wrong_side < 5} {
      puts "  $name is on the $side edge, not the [expected_side $name]"
    }
    incr wrong_side
  }
  lassign [box_of $bterm] x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2}]
  if {[regexp {^(?:phy_([ab])_|[rw]clk_([ab])$)} $name -> lane other]} {
    set lane [expr {$lane ne "" ? $lane : $other}]
    dict lappend bottom_pins $lane [list $x $name]
    if {($lane eq "a" && $x > $middle) || ($lane eq "b" && $x < $middle)} {
      miss "$name lies outside the half of lane $lane"
    }
  }
  if {$name eq "clk_core" && abs($x - $middle) > $centre_tolerance} {
    miss "clk_core is not at the middle of the north edge"
  }
}
if {$wrong_side > 0} {
  miss "$wrong_side pins on the wrong edge"
} else {
  pass "every pin on the edge of its interface"
}
if {$wrong_layer > 0} {
  miss "$wrong_layer pin shapes outside $lowest to $highest"
} else {
  pass "pins within $lowest to $highest"
}

# Per lane: devices in order, each device's 32 read and 32 write bits in one
# run, the forwarded clocks at the middle of the lane
foreach lane {a b} {
  set order [lsort -real -index 0 [dict get $bottom_pins $lane]]
  set lane_x0 [expr {$lane eq "a" ? $core_x0 : $middle}]
  set lane_x1 [expr {$lane eq "a" ? $middle : $core_x1}]
  set runs {}
  set last ""
  foreach item $order {
    lassign $item x name
    if {[regexp {_data\[(\d+)\]$} $name -> bit]} {
      set device [expr {$bit / 32}]
      if {$device ne $last} {
        lappend runs $device
        set last $device
      }
    } elseif {[regexp {^[rw]clk_} $name] && abs($x - ($lane_x0 + $lane_x1) / 2) > $centre_tolerance} {
      miss "$name is not at the middle of lane $lane"
    }
  }
  if {$runs ne {0 1 2 3 4 5 6 7 8 9}} {
    miss "lane $lane devices run {$runs} along the south edge"
  } else {
    pass "lane $lane pins grouped by device in order"
  }
}

# Output ports on nets of their own
set shared_nets 0
foreach net [$block getNets] {
  set outputs {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend outputs [$bterm getName]
    }
  }
  if {[llength $outputs] > 1} {
    if {$shared_nets < 5} {
      puts "  net [$net getName] drives [join $outputs {, }]"
    }
    incr shared_nets
  }
}
if {$shared_nets > 0} {
  miss "$shared_nets nets drive more than one output port"
} else {
  pass "every output port on a net of its own"
}

# ==============================================================================
# Scan chains
# ==============================================================================

# Loads reached from a net through buffers and inverters
proc reached_loads {net} {
  set loads {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm Y] getNet]
      } else {
        lappend loads $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      lappend loads $bterm
    }
  }
  return $loads
}

set chained {}
foreach {domain range} $chain_domains {
  lassign $range first last
  for {set port $first} {$port <= $last} {incr port} {
    set input [$block findBTerm "scan_in\[$port\]"]
    if {$input eq "NULL"} {
      miss "scan_in\[$port\] is missing"
      continue
    }
    set net [$input getNet]
    set length 0
    set end {}
    set previous ""
    while {1} {
      set next ""
      set reached_ports {}
      foreach load [reached_loads $net] {
        if {[string match *dbBTerm* $load]} {
          lappend reached_ports [$load getName]
        } elseif {[[$load getMTerm] getName] eq "SI"} {
          set next [$load getInst]
        }
      }
      if {$next eq ""} {
        set end [lsort $reached_ports]
        break
      }
      if {[dict exists $chained [$next getName]]} {
        miss "chain $port runs into [$next getName] twice"
        break
      }
      dict set chained [$next getName] $port
      if {[scan_domain $next] ne $domain} {
        miss "chain $port of $domain holds [$next getName] of [scan_domain $next]"
      }
      set previous $next
      set net [[$next findITerm QN] getNet]
      incr length
    }
    # The last flop reaches its scan output and no other port.
    if {[llength $end] != 1 || [lindex $end 0] ne "scan_out\[$port\]"} {
      miss "chain $port does not end at scan_out\[$port\] alone (ends at {[join $end {, }]} after $length flops)"
    } elseif {$previous ne "" && [string match *stage1_q* [$previous getName]]} {
      miss "chain $port ends on the synchronizer stage [$previous getName]"
    } elseif {$length == 0} {
      miss "chain $port holds no flop"
    }
  }
}

set unchained 0
set plain 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[is_scan_flop $inst]} {
    if {![dict exists $chained [$inst getName]]} {
      incr unchained
    }
  } elseif {[regexp {^DFF} $master] && ![regexp {^DFFASR} $master]} {
    incr plain
  }
}
if {$unchained > 0} {
  miss "$unchained scan flops on no chain"
}
if {$plain > 0} {
  miss "$plain flops without an asynchronous clear are not scan flops"
}
if {$unchained == 0 && $plain == 0} {
  pass "[dict size $chained] scan flops on $chain_count chains by clock domain"
}

# ==============================================================================
# Verdict
# ==============================================================================

if {$faults > 0} {
  puts "fpcheck: $faults faults"
  exit 1
}
puts "fpcheck: pass"
