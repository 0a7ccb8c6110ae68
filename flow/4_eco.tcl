# ------------------------------------------------------------------------------
# 4_eco.tcl  Hold repair on the extracted routed layout
# ------------------------------------------------------------------------------

source flow/settings.tcl
source flow/lib/common.tcl
source flow/lib/clock.tcl
source flow/lib/route.tcl

set_thread_count $thread_count
set report_dir $build_dir/reports
file mkdir $report_dir

# ==============================================================================
# Design
# ==============================================================================

set route_corners {SS FF}

read_kit 0
read_corners $route_corners
read_db $build_dir/4_route.odb
set ::clock_tree_built 1
read_constraints $func_sdc func
set_propagated_clock [all_clocks]
read_shift_mode $route_corners
source $rc_file
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
read_spef $build_dir/4_route.spef

set block [current_block]
set before [timing_summary $route_corners]
puts $before

# ==============================================================================
# Hold repair
# ==============================================================================

# Hold repair ahead of the detailed route works on global-route wires,
# which are too long on short scan links and port paths, so hold at FF ends
# a few ps lower once extracted. The last endpoints under the margin are
# mended here on the extracted wires.
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
global_route -start_incremental
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin

# A net over its slew or load limit on the extracted wires is repaired here
# too, with a margin for the sign-off extraction. The route of run L3's 1.1
# layout left a hold buffer's net at 358 ps against 320 ps, and the stages
# before it repair on estimated wires only.
set eco_electrical_margin 5
set electrical_violators [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
if {$electrical_violators > 0} {
  repair_design -slew_margin $eco_electrical_margin
}
puts "electrical repair: $electrical_violators pins over their limits"
detailed_placement

# Only new and resized cells moved; their nets are routed again.
set touched_nets {}
set new_cells 0
set resized_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
  if {[dict exists $masters $name]} {
    if {[dict get $masters $name] eq [[$inst getMaster] getName]} {
      continue
    }
    incr resized_cells
  } else {
    incr new_cells
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched_nets [$net getName] $net
    }
  }
}
dict for {name net} $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "hold repair: $new_cells cells added, $resized_cells resized, [dict size $touched_nets] nets to route again"

with_output_to_variable route_log {
  global_route -end_incremental -verbose
}
puts $route_log
set overflow [route_overflow $route_log]
if {$overflow > 0} {
  fail "global route overflow of $overflow tracks after hold repair"
}
if {[catch {check_placement -verbose -report_file_name $report_dir/4_eco_check_placement.rpt} message]} {
  fail "check_placement: $message"
}

# ==============================================================================
# Detailed route
# ==============================================================================

filler_placement [fill_masters]
global_connect

set bottom_layer [lindex [split $signal_layers -] 0]
set top_layer    [lindex [split $signal_layers -] 1]
set drc_report   $report_dir/4_eco_drc.rpt

detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $drc_report -drc_report_iter_step 5 -verbose 1

set antennas [check_antennas -report_file $report_dir/4_eco_antennas.rpt]
write_stage 4_eco

# ==============================================================================
# Reports
# ==============================================================================

set markers [count_markers $drc_report]
set marker_count 0
dict for {key count} $markers {
  incr marker_count $count
}

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/4_eco.spef
read_spef $build_dir/4_eco.spef
set after [timing_summary $route_corners]
write_report $report_dir/4_eco_timing.rpt "before hold repair\n$before\nafter hold repair\n$after"
puts $after
puts "router violations: $marker_count"
puts "antenna violations: $antennas"

if {$marker_count > 0} {
  fail "$marker_count router violations left (see $drc_report)"
}
if {$antennas > 0} {
  fail "$antennas antenna violations left"
}
