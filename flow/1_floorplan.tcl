# ------------------------------------------------------------------------------
# 1_floorplan.tcl  Outline, pins, macros, taps, power grid, scan cells
# ------------------------------------------------------------------------------

source flow/settings.tcl
source flow/lib/common.tcl

set_thread_count $thread_count
set report_dir $build_dir/reports
file mkdir $report_dir

# ==============================================================================
# Netlist and constraints
# ==============================================================================

read_kit
read_verilog $netlist_file
link_design $design_name
read_constraints $func_sdc
check_constraints $report_dir/1_check_setup.rpt

set block [current_block]
set db    [ord::get_db]

# ==============================================================================
# Scan replacement
# ==============================================================================

# Each plain flop is rebuilt as its scan twin before the outline is sized, so
# the starting utilization counts the scan cells. Scan inputs stay open until
# the chains are stitched after the first placement, so the constraints are
# checked ahead of this step. Flops with an asynchronous
# clear (the reset synchronizers) have no twin and stay off the chains.
set scan_enable_net [[$block findBTerm $scan_enable_port] getNet]
set replaced 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFF[A-Z]*x\d+)_ASAP7_75t_(\w+)$} $master -> base vt]} {
    continue
  }
  if {[string match DFFASR* $base]} {
    continue
  }
  if {![dict exists $scan_twins $base]} {
    fail "flop [$inst getName] of $master has no scan twin"
  }
  set twin [$db findMaster [dict get $scan_twins $base]_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    fail "scan twin of $master is missing from the libraries"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  [$inst findITerm SE] connect $scan_enable_net
  incr replaced
}
puts "scan replacement: $replaced flops"

# ==============================================================================
# Outline
# ==============================================================================

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area + $macro_area) / $target_utilization}]

# The lane's outer edge carries, from the south: the flop band, a FIFO macro,
# the copy buffer, the write buffer and the north band, each macro with its
# keep-out. Where the outline at the target aspect is lower than this stack,
# the core is made taller and narrower.
proc macro_size {master} {
  set master [[ord::get_db] findMaster $master]
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}
lassign [macro_size fakeregfile_64x64] fifo_width fifo_height
lassign [macro_size fakeram7_64x256]   buffer_width buffer_height
lassign [macro_size fakeram7_256x32]   count_width count_height

set band_height  [expr {$flop_band_rows * $row_height}]
set north_height [expr {$north_band_rows * $row_height}]
set min_core_height [expr {$band_height + $fifo_height + 2 * $buffer_height + $north_height + 6 * $macro_halo}]

set core_height [expr {max(sqrt($core_area / $aspect_ratio), $min_core_height)}]
set rows        [expr {int(ceil($core_height / $row_height))}]
set core_height [expr {$rows * $row_height}]
set sites       [expr {int(round($core_area / $core_height / $site_width))}]
puts [format "outline derived at %.0f %%: %d rows of %d sites" [expr {100 * $target_utilization}] $rows $sites]

# The outline frozen with the RTL stands while a later change keeps the
# starting utilization within its band; outside it the stage stops, as the
# released outline, pins and die must stay.
set rows        $frozen_rows
set sites       $frozen_sites
set core_height [expr {$rows * $row_height}]
set core_width  [expr {$sites * $site_width}]
set utilization [check_frozen_utilization $cell_area $macro_area]
if {$core_height + 1e-6 < $min_core_height} {
  fail [format "the frozen core height %.2f um is under the lane's edge stack of %.2f um" $core_height $min_core_height]
}

initialize_floorplan -rows $rows -sites $sites -core_space $core_margin -site $site_name
source $tracks_file
align_tracks

set core [$block getCoreArea]
set die  [$block getDieArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set die_x0  [microns [$die xMin]]
set die_y0  [microns [$die yMin]]
set die_x1  [microns [$die xMax]]
set die_y1  [microns [$die yMax]]
set middle  [expr {($core_x0 + $core_x1) / 2.0}]

set outline [format "cells %.0f um2, macros %.0f um2, core %.2f x %.2f um (%.0f um2), die %.2f x %.2f um, utilization %.1f %%, aspect %.2f, least core height %.1f um" \
  $cell_area $macro_area $core_width $core_height [expr {$core_width * $core_height}] \
  [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] \
  [expr {$core_width / $core_height}] $min_core_height]
puts "outline: $outline"
set handle [open $report_dir/1_outline.rpt w]
puts $handle $outline
close $handle

# ==============================================================================
# Pins
# ==============================================================================

# Pins go on free tracks of their layer, spread evenly over a span of the
# edge in the order given.
proc track_positions {layer_name vertical} {
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid  [[current_block] findTrackGrid $layer]
  if {$vertical} {
    return [$grid getGridX]
  }
  return [$grid getGridY]
}

# A pin's track must stay clear of the power straps of its layer, which the
# pin's wire meets as soon as it enters the core. The spans are read from the
# built grid, so pins on a strapped layer are placed after it.
set strap_spans {}
proc clear_of_straps {layer position} {
  global strap_spans
  if {![dict exists $strap_spans $layer]} {
    return 1
  }
  foreach span [dict get $strap_spans $layer] {
    lassign $span low high
    if {$position > $low && $position < $high} {
      return 0
    }
  }
  return 1
}

proc read_strap_spans {layer_name} {
  global strap_spans power_net ground_net
  set block [current_block]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set margin [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  set spans {}
  foreach net_name [list $power_net $ground_net] {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] ne $layer} {
          continue
        }
        if {$vertical} {
          lappend spans [list [expr {[$box xMin] - $margin}] [expr {[$box xMax] + $margin}]]
        } else {
          lappend spans [list [expr {[$box yMin] - $margin}] [expr {[$box yMax] + $margin}]]
        }
      }
    }
  }
  dict set strap_spans $layer_name $spans
}

proc place_pin_row {ports edge from to {layer ""}} {
  global pin_layer_vertical pin_layer_horizontal pin_depth used_tracks
  global die_x0 die_y0 die_x1 die_y1
  set vertical [expr {$edge in {bottom top}}]
  if {$layer eq ""} {
    set layer [expr {$vertical ? $pin_layer_vertical : $pin_layer_horizontal}]
  }
  set tracks {}
  foreach track [track_positions $layer $vertical] {
    if {[clear_of_straps $layer $track]} {
      lappend tracks $track
    }
  }
  set pin_width [microns [[[[ord::get_db] getTech] findLayer $layer] getWidth]]
  set count    [llength $ports]
  set step     [expr {($to - $from) / double($count)}]
  set index    0
  foreach port $ports {
    set target [dbu [expr {$from + ($index + 0.5) * $step}]]
    set best ""
    foreach track $tracks {
      if {[dict exists $used_tracks $layer,$track]} {
        continue
      }
      if {$best eq "" || abs($track - $target) < abs($best - $target)} {
        set best $track
      }
      if {$track > $target + [dbu 2.0]} {
        break
      }
    }
    dict set used_tracks $layer,$best 1
    set position [microns $best]
    switch $edge {
      bottom { set location [list $position [expr {$die_y0 + $pin_depth / 2}]] }
      top    { set location [list $position [expr {$die_y1 - $pin_depth / 2}]] }
      left   { set location [list [expr {$die_x0 + $pin_depth / 2}] $position] }
      right  { set location [list [expr {$die_x1 - $pin_depth / 2}] $position] }
    }
    set size [expr {$vertical ? [list $pin_width $pin_depth] : [list $pin_depth $pin_width]}]
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size
    incr index
  }
}

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

set used_tracks {}

# PHY lanes on the south edge, grouped by device with the forwarded clocks at
# the middle of each lane
set lane_span {a {} b {}}
dict set lane_span a [list $core_x0 $middle]
dict set lane_span b [list $middle $core_x1]
set device_pins {}
foreach lane {a b} {
  set ports {}
  for {set device 0} {$device < 10} {incr device} {
    if {$device == 5} {
      lappend ports rclk_$lane phy_${lane}_rd_valid phy_${lane}_wr_valid wclk_$lane
    }
    set group {}
    for {set bit [expr {32 * $device}]} {$bit < 32 * ($device + 1)} {incr bit} {
      lappend group "phy_${lane}_rd_data\[$bit\]"
    }
    for {set bit [expr {32 * $device}]} {$bit < 32 * ($device + 1)} {incr bit} {
      lappend group "phy_${lane}_wr_data\[$bit\]"
    }
    dict set device_pins $lane,$device $group
    set ports [concat $ports $group]
  }
  lassign [dict get $lane_span $lane] from to
  place_pin_row $ports bottom $from $to
}

# Mesh on the north edge: command first (toward the scheduler side), write
# and read data interleaved bit by bit, clk_core at the middle
set west_ports [concat mesh_cmd_valid mesh_cmd_ready [bus mesh_cmd 48]]
set east_ports {}
for {set bit 0} {$bit < 512} {incr bit} {
  if {$bit < 256} {
    lappend west_ports "mesh_wdata\[$bit\]" "mesh_rsp_data\[$bit\]"
  } else {
    lappend east_ports "mesh_wdata\[$bit\]" "mesh_rsp_data\[$bit\]"
  }
}
set east_ports [concat $east_ports mesh_rsp_valid [bus mesh_rsp_tag 12] mesh_rsp_poison]
set clock_slot [expr {4 * $pin_track_step * 0.048}]
place_pin_row $west_ports top $core_x0 [expr {$middle - $clock_slot}]
place_pin_row {clk_core} top [expr {$middle - $clock_slot}] [expr {$middle + $clock_slot}]
place_pin_row $east_ports top [expr {$middle + $clock_slot}] $core_x1

# Macro stack on the outer edges: the FIFO macro and copy buffer from the
# south, the write buffer from the north band down
set fifo_y    [expr {$core_y0 + $band_height + $macro_halo}]
set buffer_y  [expr {$fifo_y + $fifo_height + 2 * $macro_halo}]
set write_y   [expr {$core_y1 - $north_height - $macro_halo - $buffer_height}]
if {$write_y < $buffer_y + $buffer_height + 2 * $macro_halo - 1e-6} {
  fail "write buffers overlap the copy buffers' keep-out: core height $core_height um is under the macro stack"
}

# Reset, phase and test pins on the east edge below the copy buffer
set test_ports [concat phase_sync rst_n test_mode scan_en [bus scan_in 20] [bus scan_out 20]]
place_pin_row $test_ports right [expr {$core_y0 + $band_height}] [expr {$buffer_y - $macro_halo}]

# ==============================================================================
# Macros
# ==============================================================================

proc snap_to_rows {x y} {
  global core_x0 core_y0 site_width row_height
  set x [expr {$core_x0 + round(($x - $core_x0) / $site_width) * $site_width}]
  set y [expr {$core_y0 + round(($y - $core_y0) / $row_height) * $row_height}]
  return [list [format %.3f $x] [format %.3f $y]]
}

proc set_keep_out {inst halo} {
  set margin [dbu $halo]
  odb::dbBox_create $inst $margin $margin $margin $margin
}

# The router reaches a macro pin only along a track of the pin's layer. Row
# snapping leaves the pins up to half a pitch off, so the macro is moved by
# the offset of its first signal pin from the nearest track.
proc align_pins_to_tracks {inst} {
  set block [current_block]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set mpin  [lindex [$mterm getMPins] 0]
    set shape [lindex [$mpin getGeometry] 0]
    set layer [$shape getTechLayer]
    set box   [$iterm getBBox]
    set grid  [$block findTrackGrid $layer]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set centre [expr {([$box yMin] + [$box yMax]) / 2}]
      set tracks [$grid getGridY]
    } else {
      set centre [expr {([$box xMin] + [$box xMax]) / 2}]
      set tracks [$grid getGridX]
    }
    set best ""
    foreach track $tracks {
      if {$best eq "" || abs($track - $centre) < abs($best - $centre)} {
        set best $track
      }
    }
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    if {[$layer getDirection] eq "HORIZONTAL"} {
      $inst setLocation $x [expr {$y + $best - $centre}]
    } else {
      $inst setLocation [expr {$x + $best - $centre}] $y
    }
    puts "macro [$inst getName]: moved [expr {$best - $centre}] units onto the [$layer getName] tracks"
    return
  }
}

proc put_macro {inst x y orient} {
  global macro_halo
  place_macro -macro_name [$inst getName] -location [snap_to_rows $x $y] -orientation $orient -exact
  align_pins_to_tracks $inst
  $inst setPlacementStatus FIRM
  set_keep_out $inst $macro_halo
}

# FIFO macros over the pins of their two devices, read data up toward the
# decoder and clocks down toward the capture flops. Neighbours face each other
# on a shared pin channel; lane a's last macro faces lane b's first across
# the middle.
foreach lane {a b} {
  for {set macro 0} {$macro < 5} {incr macro} {
    set sum 0.0
    set count 0
    foreach device [list [expr {2 * $macro}] [expr {2 * $macro + 1}]] {
      foreach port [dict get $device_pins $lane,$device] {
        set box [[$block findBTerm $port] getBBox]
        set sum [expr {$sum + [microns [expr {([$box xMin] + [$box xMax]) / 2}]]}]
        incr count
      }
    }
    set centre [expr {$sum / $count}]
    set even   [expr {$macro % 2 == 0}]
    set orient [expr {($lane eq "a") == $even ? "R180" : "MX"}]
    put_macro [find_macro fifo $lane $macro] [expr {$centre - $fifo_width / 2}] $fifo_y $orient
  }
}

# Copy and write buffers on the lane's outer edge, pins toward the middle
put_macro [find_macro cbuf a] $core_x0 $buffer_y MY
put_macro [find_macro wbuf a] $core_x0 $write_y  MY
put_macro [find_macro cbuf b] [expr {$core_x1 - $buffer_width}] $buffer_y R0
put_macro [find_macro wbuf b] [expr {$core_x1 - $buffer_width}] $write_y  R0

# Count macro at the middle, above the FIFO band between the decoders
put_macro [find_macro count] [expr {$middle - $count_width / 2}] $buffer_y R0

check_macros $macro_halo

# ==============================================================================
# Taps and end caps
# ==============================================================================

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# ==============================================================================
# Power grid
# ==============================================================================

foreach {layer resistance} $upper_layer_rc {
  set_layer_rc -layer $layer -resistance $resistance
}

add_global_connection -net $power_net  -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

set top_layer [lindex $grid_straps end-4]
define_pdn_grid -name core -voltage_domains CORE -pins $top_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_connect -grid core -layers {M1 M2}
set below M2
foreach {layer width spacing pitch offset} $grid_straps {
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
  set connect [list -grid core -layers [list $below $layer]]
  if {[dict exists $grid_cut_pitch "$below $layer"]} {
    lappend connect -cut_pitch [dict get $grid_cut_pitch "$below $layer"]
  }
  add_pdn_connect {*}$connect
  set below $layer
}

# The FIFO macros get their own straps up to M8.
define_pdn_grid -name fifo_macros -voltage_domains CORE -macro -cells $fifo_grid_cells \
  -orient {R0 MX MY R180} -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
set below M4
foreach {layer width spacing pitch offset} $fifo_grid_straps {
  add_pdn_stripe -grid fifo_macros -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
  set connect [list -grid fifo_macros -layers [list $below $layer]]
  if {[dict exists $grid_cut_pitch "$below $layer"]} {
    lappend connect -cut_pitch [dict get $grid_cut_pitch "$below $layer"]
  }
  add_pdn_connect {*}$connect
  set below $layer
}
add_pdn_connect -grid fifo_macros -layers [list $below M8]

# Other macro supplies are M4 bars; the M5 straps above them take vias.
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 MX MY R180} \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -default
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
check_supplies [list $power_net $ground_net]

# ==============================================================================
# Pins over the buffer macros
# ==============================================================================

# Scheduler on the west edge and AXI4-Lite on the east edge, on the layer
# above the buffers' obstructions, in front of the copy and write buffers
read_strap_spans $pin_layer_over_macros
set side_from $buffer_y
set side_to   [expr {$write_y + $buffer_height}]
set sched_ports [concat sch_cmd_valid sch_cmd_ready sch_cmd_write [bus sch_cmd_addr 32] [bus sch_cmd_tag 10]]
foreach lane {a b} {
  set sched_ports [concat $sched_ports sch_ord_${lane}_valid sch_ord_${lane}_write [bus sch_ord_${lane}_tag 10]]
}
place_pin_row $sched_ports left $side_from $side_to $pin_layer_over_macros

set axi_ports [concat axi_aresetn \
  axi_awvalid axi_awready [bus axi_awaddr 12] \
  axi_wvalid axi_wready [bus axi_wdata 32] [bus axi_wstrb 4] \
  axi_bvalid axi_bready [bus axi_bresp 2] \
  axi_arvalid axi_arready [bus axi_araddr 12] \
  axi_rvalid axi_rready [bus axi_rdata 32] [bus axi_rresp 2] irq]
place_pin_row $axi_ports right $side_from $side_to $pin_layer_over_macros

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  fail "ports without a pin: [lrange $unplaced 0 9] ([llength $unplaced] in all)"
}

# ==============================================================================
# Results
# ==============================================================================

write_stage 1_floorplan
