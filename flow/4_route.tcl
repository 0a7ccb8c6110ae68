# ------------------------------------------------------------------------------
# 4_route.tcl  Global route, antenna repair and detailed route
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
read_db $build_dir/3_cts.odb
set ::clock_tree_built 1
read_constraints $func_sdc func
set_propagated_clock [all_clocks]
read_shift_mode $route_corners
source $rc_file
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

set block [current_block]

# ==============================================================================
# Global route
# ==============================================================================

set_global_routing_layer_adjustment $signal_layers $route_adjustment

# The router accepts edges over the adjusted capacity while tracks are left
# beyond it, so the overflow is read from its congestion table, and any stops
# the stage. The report gives the map.
set congestion_report $report_dir/4_congestion.rpt
with_output_to_variable route_log {
  global_route -guide_file $build_dir/4_route.guide -congestion_report_file $congestion_report -verbose
}
puts $route_log
set overflow [route_overflow $route_log]
puts "global route overflow: $overflow tracks"
if {$overflow > 0} {
  fail "global route overflow of $overflow tracks (see $congestion_report)"
}

# ==============================================================================
# Repair on global route parasitics
# ==============================================================================

# Hold at FF lost up to 14 ps from the global route to the extracted
# detailed route, worst on scan links between neighbouring flops, whose
# short wires global routing takes too long. The margin covers that loss
# twice.
set hold_margin 30

# Cells that repair adds or moves are legalized and their nets routed again
# in one incremental route.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
detailed_placement
with_output_to_variable route_log {
  global_route -end_incremental -congestion_report_file $congestion_report -verbose
}
puts $route_log
set overflow [route_overflow $route_log]
puts "global route overflow after repair: $overflow tracks"
if {$overflow > 0} {
  fail "global route overflow of $overflow tracks after repair (see $congestion_report)"
}

if {[catch {check_placement -verbose -report_file_name $report_dir/4_check_placement.rpt} message]} {
  fail "check_placement: $message"
}

estimate_parasitics -global_routing
set summary [timing_summary $route_corners]
write_report $report_dir/4_global_route_timing.rpt $summary
puts $summary

# ==============================================================================
# Antennas
# ==============================================================================

# The kit's technology LEF gives no antenna rules, so the check is expected
# to find nothing.
set antenna_margin 30
set antennas [check_antennas -report_file $report_dir/4_global_route_antennas.rpt]
puts "antennas after global route: $antennas"
if {$antennas > 0} {
  repair_antennas -ratio_margin $antenna_margin
  set antennas [check_antennas -report_file $report_dir/4_global_route_antennas.rpt]
  puts "antennas after repair: $antennas"
}

write_db $build_dir/4_global_route.odb

# ==============================================================================
# Detailed route
# ==============================================================================

# The rows are filled ahead of the detailed route, so the router sees the
# decap cells' M1.
filler_placement [fill_masters]
global_connect

set bottom_layer [lindex [split $signal_layers -] 0]
set top_layer    [lindex [split $signal_layers -] 1]
set drc_report   $report_dir/4_route_drc.rpt

detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $drc_report -drc_report_iter_step 5 -verbose 1

set antennas [check_antennas -report_file $report_dir/4_route_antennas.rpt]

# The router's patches are dropped by extraction, so the results are written
# first.
write_stage 4_route

# ==============================================================================
# Reports
# ==============================================================================

set markers [count_markers $drc_report]
set marker_count 0
dict for {key count} $markers {
  incr marker_count $count
}

with_output_to_variable wires {
  report_wire_length -summary -detailed_route
}

with_output_to_variable routed {
  puts "router violations: $marker_count"
  dict for {key count} $markers {
    puts [format "  %-40s %6d" $key $count]
  }
  puts "antenna violations: $antennas"
  puts $wires
}
write_report $report_dir/4_route_summary.rpt $routed
puts $routed

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/4_route.spef
read_spef $build_dir/4_route.spef
set summary [timing_summary $route_corners]
write_report $report_dir/4_route_timing.rpt $summary
puts $summary

if {$marker_count > 0} {
  fail "$marker_count router violations left (see $drc_report)"
}
