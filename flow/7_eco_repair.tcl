# ------------------------------------------------------------------------------
# 7_eco_repair.tcl  Repair and second route of the functional ECO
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

# Calls of the detailed router at most, each going on from the last
set route_calls      6

set route_corners {SS FF}

read_kit 0
read_corners $route_corners
read_db $build_dir/7_eco_insert.odb
source $build_dir/7_eco_state.tcl
set ::clock_tree_built 1
read_constraints $func_sdc func
set_propagated_clock [all_clocks]
read_shift_mode $route_corners
source $rc_file
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

set block [current_block]
set db    [ord::get_db]
set eco_cells {}
foreach name $eco_cell_names {
  lappend eco_cells [$block findInst $name]
}
set eco(prefix)       eco_
set eco(dropped_fill) $dropped_fill

# ==============================================================================
# Repair on the extracted layout
# ==============================================================================

# Timing on the layout as inserted, from a scratch extraction
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/7_eco_insert.spef
read_spef $build_dir/7_eco_insert.spef
set inserted_timing [timing_summary $route_corners]
append inserted_timing [shift_setup $route_corners]
puts $inserted_timing

# The change's nets get buffers for slew, capacitance and fanout first,
# because its spread cells drive longer wires than synthesis saw. Repair
# works on the nets that the change made or rewired. Every other
# net of the release is held, so no release path gets new cells; the held
# nets are let go once the repair is done. The launch flops' nets and the
# port buffers carry their own dont_touch from the release and keep it.
set held {}
set eco_nets {}
foreach net [cell_nets $eco_cells] {
  dict set eco_nets [$net getName] 1
}
foreach name $rerouted {
  dict set eco_nets $name 1
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isDoNotTouch] || [dict exists $eco_nets [$net getName]]} {
    continue
  }
  $net setDoNotTouch 1
  lappend held $net
}
puts "repair: [llength $held] release nets held, [dict size $eco_nets] nets of the change free"

set repair_cells [cell_snapshot]
set fill_kept [take_out_fill]

# Release cells are held in place. The change's own cells stay free, since
# the resizer leaves a locked cell's size alone (run X8 resized one cell).
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $start_cells [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
# Slew is repaired to a margin, because the route after repair lengthens
# some wires (run X8 ended 5 ps over the 320 ps limit on copied gates).
repair_design -slew_margin $eco_slew_margin
repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin

# A release cell that repair resized may now overlap its neighbour, so it
# is let go for the legalizer; the report lists it as resized and moved.
set repair_changes [compare_snapshot $repair_cells]
foreach name [dict get $repair_changes resized] {
  set inst [$block findInst $name]
  if {[dict exists $start_cells $name] && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
foreach net $held {
  $net setDoNotTouch 0
}

set repair_changes [compare_snapshot $repair_cells]
set touched {}
foreach key {added resized moved} {
  foreach name [dict get $repair_changes $key] {
    foreach net [cell_nets [list [$block findInst $name]]] {
      dict set touched [$net getName] $net
    }
  }
}
unroute_nets [dict values $touched]
lappend rerouted {*}[dict keys $touched]
puts "repair: [llength [dict get $repair_changes added]] cells added, [llength [dict get $repair_changes resized]] resized, [dict size $touched] nets to route again"

route_changes 7_eco_repair $fill_kept

# ==============================================================================
# Checks and results
# ==============================================================================

set unplaced {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    lappend unplaced [$inst getName]
  }
}
if {[llength $unplaced] > 0} {
  fail "[llength $unplaced] cells are not placed: [lrange $unplaced 0 4]"
}
set open_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend open_nets [$net getName]
  }
}
if {[llength $open_nets] > 0} {
  fail "[llength $open_nets] nets have no wire: [lrange $open_nets 0 4]"
}
set antennas [check_antennas -report_file $report_dir/7_eco_antennas.rpt]
if {$antennas > 0} {
  fail "$antennas antenna violations (see $report_dir/7_eco_antennas.rpt)"
}

# The router's patches are dropped by extraction, so the results are
# written first.
write_stage 4_eco

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/4_eco.spef
read_spef $build_dir/4_eco.spef
set repaired_timing [timing_summary $route_corners]
append repaired_timing [shift_setup $route_corners]
puts $repaired_timing

# ==============================================================================
# Report
# ==============================================================================

set changes [compare_snapshot $start_cells]
set start_nets {}
foreach name $start_net_names {
  dict set start_nets $name 1
}
set new_nets 0
foreach net [$block getNets] {
  if {![dict exists $start_nets [$net getName]]} {
    incr new_nets
  }
}
set rerouted [lsort -unique $rerouted]
with_output_to_variable summary {
  puts "start            $eco_start"
  puts "patched netlist  $patch_netlist"
  puts ""
  puts [format "%-28s %6d" "new registers" $new_register_count]
  puts [format "%-28s %6d" "copied gates" $copied_gate_count]
  puts [format "%-28s %6d" "changed outputs" [llength $output_ports]]
  foreach key {added removed resized moved} {
    puts [format "%-28s %6d" "cells $key" [llength [dict get $changes $key]]]
  }
  puts [format "%-28s %6d" "fill cells that gave way" [llength [lsort -unique $eco(dropped_fill)]]]
  puts [format "%-28s %6d" "new nets" $new_nets]
  puts [format "%-28s %6d" "nets routed again" [llength $rerouted]]
  puts ""
  puts "timing as inserted"
  puts $inserted_timing
  puts "timing after repair"
  puts $repaired_timing
}
write_report $report_dir/7_eco_summary.rpt $summary
puts $summary

with_output_to_variable listing {
  foreach key {added removed resized moved} {
    puts "cells $key"
    foreach name [lsort [dict get $changes $key]] {
      puts "  [string map {\\/ / \\[ [ \\] ]} $name]"
    }
  }
  puts "fill cells that gave way"
  foreach name [lsort -unique $eco(dropped_fill)] {
    puts "  $name"
  }
  puts "changed outputs"
  foreach port $output_ports {
    puts "  $port"
  }
  puts "nets routed again"
  foreach name $rerouted {
    puts "  $name"
  }
}
write_report $report_dir/7_eco_changes.rpt $listing
