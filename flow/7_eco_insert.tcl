# ------------------------------------------------------------------------------
# 7_eco_insert.tcl  Functional ECO on the routed release layout
# ------------------------------------------------------------------------------

source flow/settings.tcl
source flow/lib/common.tcl
source flow/lib/clock.tcl
source flow/lib/route.tcl
source flow/eco/eco.tcl
source flow/eco/rclk_mend.tcl

set_thread_count $thread_count

# ==============================================================================
# Design
# ==============================================================================

# The release layout is read from its own folder and never written there.
set base_dir  [expr {[info exists ::env(ECO_BASE_DIR)] ? $::env(ECO_BASE_DIR) : "build/pnr"}]
set eco_start $base_dir/6_final.odb
if {[file normalize $base_dir] eq [file normalize $build_dir]} {
  fail "the ECO writes into $build_dir, the folder of its start; set PNR_BUILD_DIR"
}
if {![file exists $eco_start]} {
  fail "start layout $eco_start not found"
}
set report_dir $build_dir/reports
file mkdir $report_dir

# New cells stay out of the read return and register block region around
# the die centre, where the route of the first runs could not clear (runs
# X1 to X4), and fill bins of 10 um to 55% at most.
set spread_bin       10.0
set spread_density   0.55
set spread_regions   {{100 90 165 150 0.0}}

# New clock and scan enable pins per leaf net, so that no leaf's slew
# moves by more than about a pin's load. Clock pins more than 5 um from
# the leaf's registers, or beyond two, go to copies of the leaf buffer,
# each for a group of pins near one another, because X7's slew miss came
# from the wire to far pins.
set leaf_new_loads   2
set leaf_direct_um   5.0
set leaf_group_size  12
set leaf_group_um    20.0

# Lane a's read clock tree, resized in place (run T1)
set rclk_mend_root   BUFx12f_ASAP7_75t_SL
set rclk_mend_leaf   BUFx6f_ASAP7_75t_SL

# Calls of the detailed router at most, each going on from the last
set route_calls      6

set route_corners {SS FF}

read_kit 0
read_corners $route_corners
read_db $eco_start
set ::clock_tree_built 1
read_constraints $func_sdc func
set_propagated_clock [all_clocks]
read_shift_mode $route_corners
source $rc_file
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

set block [current_block]
set db    [ord::get_db]
set start_cells [cell_snapshot]
set start_nets  {}
foreach net [$block getNets] {
  dict set start_nets [$net getName] 1
}

# ==============================================================================
# Patched netlist
# ==============================================================================

read_patch_netlist $netlist_file

# New registers: cells of the patched netlist that the layout lacks
set eco(prefix)    eco_
set eco(count)     0
set eco(map)       {}
set eco(reach)     {}
set eco(registers) {}
set eco(cells)     {}
set new_names {}
foreach inst $patch(cells) {
  if {![is_sequential_master $patch(master,$inst)] || [layout_inst $inst] ne "NULL"} {
    continue
  }
  if {[string match ICG* $patch(master,$inst)]} {
    fail "new clock gate $inst: the stage takes new registers on existing clocks only"
  }
  lappend new_names $inst
}
if {[llength $new_names] == 0} {
  fail "$netlist_file has no register that the layout lacks"
}

set missing 0
foreach inst [$block getInsts] {
  if {[is_register $inst] && ![info exists patch(master,[plain_name $inst])]} {
    if {$missing < 5} {
      puts "warning: layout register [plain_name $inst] is not in the patched netlist"
    }
    incr missing
  }
}
if {$missing > 0} {
  fail "$missing registers of the layout are missing from the patched netlist, so the change is not additive"
}

# ==============================================================================
# New registers
# ==============================================================================

# Fill leaves the rows before any edit, and the release cells are held in
# place while the new ones are legalized.
set fill_kept [take_out_fill]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
set_global_routing_layer_adjustment $signal_layers $route_adjustment

# Each new flop is built as its scan twin, with its output net first, so
# cones that read new registers find them.
set new_flops {}
foreach name $new_names {
  set master $patch(master,$name)
  if {[regexp {^(DFF[A-Z]*x\d+)_ASAP7_75t_(\w+)$} $master -> base vt] && [dict exists $scan_twins $base]} {
    set master [dict get $scan_twins $base]_ASAP7_75t_$vt
  }
  set inst [odb::dbInst_create $block [$db findMaster $master] [layout_name $name]]
  if {$inst eq "NULL"} {
    fail "new register $name could not be created"
  }
  dict set eco(registers) $name $inst
  foreach item $patch(pins,$name) {
    lassign $item pin net direction
    if {$direction eq "OUTPUT"} {
      set copy [odb::dbNet_create $block [eco_name net]]
      [$inst findITerm $pin] connect $copy
      dict set eco(map) $net $copy
    }
  }
  if {[is_scan_flop $inst]} {
    lappend new_flops $inst
  }
}

# Data, enable and reset pins take copies of their fan-in cones.
dict for {name inst} $eco(registers) {
  foreach item $patch(pins,$name) {
    lassign $item pin net direction
    if {$direction eq "INPUT" && $pin ne "CLK"} {
      eco_connect [$inst findITerm $pin] [eco_net $net]
    }
  }
}
puts "new registers: [dict size $eco(registers)], [llength $new_flops] of them scan flops"

# ==============================================================================
# Changed outputs
# ==============================================================================

# An output whose cone reaches a new register becomes the OR of its old
# value, the port buffer's input net, and that register. The old driver
# keeps its load, so no release cell is removed, and the equivalence check
# holds the result to the patched netlist.
set output_ports {}
foreach port $patch(outputs) {
  if {[reaches_new_register $port]} {
    lappend output_ports $port
  }
}
lassign [port_buffers $output_ports] port_cells unbuffered
if {[llength $unbuffered] > 0} {
  fail "changed outputs without a port buffer: [lrange $unbuffered 0 4]"
}
set eco(unloaded) {}
set removed_cells {}
set inverter_master [$db findMaster INVx1_ASAP7_75t_R]
set or_master       [$db findMaster OR2x2_ASAP7_75t_R]
foreach port $output_ports {
  set buffer [dict get $port_cells $port]
  if {![string match BUF* [[$buffer getMaster] getName]]} {
    fail "port buffer of $port is no buffer"
  }
  set sources [new_registers_in_cone $port]
  if {[llength $sources] != 1} {
    fail "changed output $port reads [llength $sources] new registers, not one"
  }
  set register [dict get $eco(registers) [lindex $sources 0]]
  set old_net  [[$buffer findITerm A] getNet]

  set inverter [odb::dbInst_create $block $inverter_master [eco_name cell]]
  set true_net [odb::dbNet_create $block [eco_name net]]
  eco_connect [$inverter findITerm A] [[$register findITerm QN] getNet]
  eco_connect [$inverter findITerm Y] $true_net

  set gate    [odb::dbInst_create $block $or_master [eco_name cell]]
  set out_net [odb::dbNet_create $block [eco_name net]]
  eco_connect [$gate findITerm A] $old_net
  eco_connect [$gate findITerm B] $true_net
  eco_connect [$gate findITerm Y] $out_net
  eco_connect [$buffer findITerm A] $out_net
  lappend eco(cells) $inverter $gate
  lappend eco(unloaded) [$old_net getName]
}
puts "changed outputs: [llength $output_ports] ([join [lrange $output_ports 0 3] {, }] ...)"
puts "release cells left without a load and removed: [llength $removed_cells]"

# ==============================================================================
# Placement, clocks and scan
# ==============================================================================

set eco_cells [concat [dict values $eco(registers)] $eco(cells)]
place_at_centroids $eco_cells 8
set spread_moved [spread_to_free_bins $eco_cells $spread_bin $spread_density $spread_regions]
puts "spread: $spread_moved new cells moved to bins with room"
# The placer then spreads the new cells over the held layout for short
# wires, with a blockage over each region closed to them, so that each cone
# stays together (run X7). The blockages are taken out again.
set keepouts {}
foreach region $spread_regions {
  lassign $region rx0 ry0 rx1 ry1 rdensity
  if {$rdensity == 0.0} {
    lappend keepouts [odb::dbBlockage_create $block [dbu $rx0] [dbu $ry0] [dbu $rx1] [dbu $ry1]]
  }
}
global_placement -incremental -skip_io -density $spread_density -keep_resize_below_overflow 0
foreach keepout $keepouts {
  odb::dbBlockage_destroy $keepout
}

# Clock pins go to the leaf of the tree that the patched netlist names
# (the port's own tree, or the one below a clock gate or the clk_cfg mux)
# whose registers lie nearest. A leaf takes at most two near pins itself.
# The others of a leaf are grouped by place, and each group gets a copy of
# the leaf's buffer beside it, fed from the leaf buffer's input, so that it
# is clocked at the leaf's level and the frozen parent net gains only a
# pin and a short stub (run X7).
set leaf_pins {}
dict for {name inst} $eco(registers) {
  foreach item $patch(pins,$name) {
    lassign $item pin net direction
    if {$pin ne "CLK"} {
      continue
    }
    lassign [inst_centre $inst] x y
    lassign [clock_root $net] kind root
    if {$kind eq "port"} {
      set candidates [dict keys [tree_nets $root]]
    } else {
      set candidates [net_tree $root]
    }
    lassign [nearest_leaf $candidates $x $y] leaf distance
    dict lappend leaf_pins [$leaf getName] [list [$inst findITerm CLK] $distance]
  }
}

set clock_report [open $report_dir/7_eco_clock.rpt w]
set leaf_copies {}
set parent_copies {}
dict for {leaf_name items} $leaf_pins {
  set leaf   [$block findNet $leaf_name]
  set driver [net_driver $leaf]
  set direct {}
  set grouped {}
  foreach item [lsort -integer -index 1 $items] {
    lassign $item pin distance
    if {$driver eq "NULL" || ![is_repeater $driver]} {
      fail "leaf $leaf_name of [plain_name [$pin getInst]] is not driven by a clock buffer"
    }
    if {[llength $direct] < $leaf_new_loads && $distance <= [dbu $leaf_direct_um]} {
      lappend direct $pin
    } else {
      lappend grouped [$pin getInst]
    }
  }
  foreach pin $direct {
    eco_connect $pin $leaf
  }
  foreach group [groups_by_place $grouped $leaf_group_size $leaf_group_um] {
    set copy [copy_leaf_buffer $driver [lmap inst $group {$inst findITerm CLK}]]
    lappend leaf_copies $copy
    dict lappend parent_copies [[[$copy findITerm A] getNet] getName] $copy
    puts $clock_report [format "%-32s %-28s copy %-16s %2d pins" $leaf_name [[$driver getMaster] getName] \
      [$copy getName] [llength $group]]
  }
  if {[llength $direct] > 0} {
    puts $clock_report [format "%-32s %-28s direct %2d pins" $leaf_name \
      [expr {$driver eq "NULL" ? "-" : [[$driver getMaster] getName]}] [llength $direct]]
  }
}
set most_copies 0
dict for {parent copies} $parent_copies {
  set most_copies [expr {max($most_copies, [llength $copies])}]
}
puts $clock_report "leaf buffer copies: [llength $leaf_copies] on [dict size $parent_copies] parent nets, at most $most_copies on one"
close $clock_report
lappend eco(cells) {*}$leaf_copies
lappend eco_cells {*}$leaf_copies
puts "clock pins: [dict size $leaf_pins] leaves, [llength $leaf_copies] leaf buffer copies"

# Each new scan flop takes its scan enable from the nearest scan flop's
# leaf and goes into the chain ahead of the nearest scan flop of its
# domain. Ends of chains stay as they are, so no chain comes to end on a
# synchronizer or a flop that drives a port.
set old_scan {}
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst] && ![dict exists $eco(registers) [plain_name $inst]] && [$inst isPlaced]} {
    set si_net [[$inst findITerm SI] getNet]
    if {$si_net eq "NULL" || [$si_net isDoNotTouch]} {
      continue
    }
    lappend old_scan [list $inst [scan_domain $inst] {*}[inst_centre $inst]]
  }
}
set stitch_report [open $report_dir/7_eco_scan.rpt w]
set enable_added {}
foreach flop $new_flops {
  lassign [inst_centre $flop] x y
  set domain [scan_domain $flop]
  set nearest ""
  set nearest_any ""
  foreach item $old_scan {
    lassign $item inst inst_domain cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    set enable_net [[[$inst findITerm SE] getNet] getName]
    set enable_taken [expr {[dict exists $enable_added $enable_net] ? [dict get $enable_added $enable_net] : 0}]
    if {$enable_taken < $leaf_new_loads && ($nearest_any eq "" || $distance < $nearest_any_distance)} {
      set nearest_any $inst
      set nearest_any_distance $distance
    }
    if {$inst_domain eq $domain && ($nearest eq "" || $distance < $nearest_distance)} {
      set nearest $inst
      set nearest_distance $distance
    }
  }
  if {$nearest eq ""} {
    fail "no scan flop of domain $domain to stitch [plain_name $flop] into"
  }
  if {$nearest_any eq ""} {
    fail "no scan enable leaf has room for [plain_name $flop]"
  }
  set enable_net [[$nearest_any findITerm SE] getNet]
  dict incr enable_added [$enable_net getName]
  eco_connect [$flop findITerm SE] $enable_net
  set link [[$nearest findITerm SI] getNet]
  eco_connect [$flop findITerm SI] $link
  eco_connect [$nearest findITerm SI] [[$flop findITerm QN] getNet]
  puts $stitch_report [format "%-48s %-8s ahead of %-48s %6.1f um" [plain_name $flop] $domain \
    [plain_name $nearest] [microns $nearest_distance]]
}
close $stitch_report

set unconnected {}
foreach inst $eco_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      lappend unconnected "[plain_name $inst]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $unconnected] > 0} {
  fail "new cells with open inputs: [lrange $unconnected 0 4]"
}

# ==============================================================================
# Legalization and first route
# ==============================================================================

detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# Lane a's read clock tree takes smaller leaves and root in place, which
# brings its insertion closer to lane b's (run T1)
set mended_nets [mend_read_clock rclk_a $rclk_mend_root $rclk_mend_leaf]

set insert_changes [compare_snapshot $start_cells]
set touched {}
foreach net [cell_nets $eco_cells] {
  dict set touched [$net getName] $net
}
foreach name [concat [dict get $insert_changes moved] [dict get $insert_changes resized]] {
  foreach net [cell_nets [list [$block findInst $name]]] {
    dict set touched [$net getName] $net
  }
}
foreach name $eco(unloaded) {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set touched $name $net
  }
}
foreach net $mended_nets {
  dict set touched [$net getName] $net
}
set rerouted [dict keys $touched]
unroute_nets [dict values $touched]

set eco(dropped_fill) {}
route_changes 7_eco_insert $fill_kept

# ==============================================================================
# Results
# ==============================================================================

# The repair stage goes on from this database. What it needs of the
# insertion is written beside it as Tcl.
write_db $build_dir/7_eco_insert.odb
set state [open $build_dir/7_eco_state.tcl w]
puts $state "set eco_cell_names [list [lmap inst $eco_cells {$inst getName}]]"
puts $state "set rerouted [list $rerouted]"
puts $state "set dropped_fill [list [lsort -unique $eco(dropped_fill)]]"
puts $state "set output_ports [list $output_ports]"
puts $state "set patch_netlist [list $netlist_file]"
puts $state "set new_register_count [dict size $eco(registers)]"
puts $state "set copied_gate_count [llength $eco(cells)]"
puts $state "set start_cells [list $start_cells]"
puts $state "set start_net_names [list [dict keys $start_nets]]"
close $state

