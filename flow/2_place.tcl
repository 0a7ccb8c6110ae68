# ------------------------------------------------------------------------------
# 2_place.tcl  Placement, scan stitching and placed timing
# ------------------------------------------------------------------------------

source flow/settings.tcl
source flow/lib/common.tcl

set_thread_count $thread_count
set report_dir $build_dir/reports
file mkdir $report_dir

# ==============================================================================
# Design
# ==============================================================================

read_kit
read_db $build_dir/1_floorplan.odb
read_constraints $func_sdc
source $rc_file
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

set block [current_block]
set db    [ord::get_db]

# ==============================================================================
# First global placement
# ==============================================================================

# scan_en gets a tree of its own after this placement, so the timing-driven
# placer is kept from buffering it.
set_dont_touch [get_nets $scan_enable_port]

global_placement -timing_driven -routability_driven -routability_target_rc_metric $route_target \
  -density $place_density -random_seed $place_seed

# ==============================================================================
# Scan chains
# ==============================================================================

# Flops of each domain are cut into strips across the longer side of their
# spread, one strip a chain, and chained along each strip. The SDFH cells
# have only QN, so every chain inverts at each stage.
proc cell_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc spread_axis {insts} {
  set xs {}
  set ys {}
  foreach inst $insts {
    lassign [cell_centre $inst] x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
}

proc sort_by_axis {insts axis} {
  set keyed {}
  foreach inst $insts {
    lappend keyed [list [lindex [cell_centre $inst] $axis] [lindex [cell_centre $inst] [expr {1 - $axis}]] $inst]
  }
  set order {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order [lindex $item 2]
  }
  return $order
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [current_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Ports a flop drives through buffers and inverters
proc driven_ports {inst} {
  set ports {}
  set queue [list [[$inst findITerm QN] getNet]]
  while {[llength $queue] > 0} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      lappend ports [$bterm getName]
    }
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|CKINV|HB)} [[$load getMaster] getName]]} {
        lappend queue [[$load findITerm Y] getNet]
      }
    }
  }
  return $ports
}

set flops_by_domain {}
foreach domain [dict keys $scan_domains] {
  dict set flops_by_domain $domain {}
}
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    dict lappend flops_by_domain [scan_domain $inst] $inst
  }
}

set buffer_master [$db findMaster $scan_buffer]
set chain_report [open $report_dir/2_scan_chains.rpt w]
foreach {domain range} $scan_domains {
  lassign $range first last
  set chains [expr {$last - $first + 1}]
  set flops  [dict get $flops_by_domain $domain]
  set count  [llength $flops]
  if {$count < $chains} {
    fail "domain $domain has $count scan flops for $chains chains"
  }
  set axis   [spread_axis $flops]
  set flops  [sort_by_axis $flops $axis]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set from  [expr {$chain * $count / $chains}]
    set to    [expr {($chain + 1) * $count / $chains - 1}]
    set strip [lrange $flops $from $to]
    set strip [sort_by_axis $strip [expr {1 - [spread_axis $strip]}]]
    set port  [expr {$first + $chain}]

    # The chain ends on a flop that is no synchronizer first stage and
    # drives no port, so the scan output never shares a functional output's
    # net. The nearest earlier such flop changes place with the last one.
    set end [expr {[llength $strip] - 1}]
    for {set index $end} {$index >= 0} {incr index -1} {
      set flop [lindex $strip $index]
      if {![string match *stage1_q* [$flop getName]] && [llength [driven_ports $flop]] == 0} {
        break
      }
    }
    if {$index < 0} {
      fail "chain $port of $domain has no flop that may end it"
    }
    if {$index != $end} {
      set swap  [lindex $strip $index]
      set strip [lreplace $strip $index $index [lindex $strip $end]]
      set strip [lreplace $strip $end $end $swap]
    }

    set input  [$block findBTerm "scan_in\[$port\]"]
    set output [$block findBTerm "scan_out\[$port\]"]
    if {$input eq "NULL" || $output eq "NULL"} {
      fail "scan port $port is missing"
    }
    set previous [$input getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in_$port"]
      $input connect $previous
    }
    foreach flop $strip {
      set scan_input [$flop findITerm SI]
      if {[$scan_input getNet] ne "NULL"} {
        $scan_input disconnect
      }
      $scan_input connect $previous
      set previous [output_net $flop QN]
    }

    # The scan output leaves through a buffer of its own; the tie-off of
    # the netlist stays on the old net.
    $output disconnect
    set out_net [odb::dbNet_create $block "scan_out_$port"]
    $output connect $out_net
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$port"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    lassign [cell_centre [lindex $strip end]] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED

    puts $chain_report [format "chain %2d  %-8s  %5d flops  first %s  last %s" \
      $port $domain [llength $strip] [[lindex $strip 0] getName] [[lindex $strip end] getName]]
  }
}
close $chain_report

# ==============================================================================
# Scan enable tree
# ==============================================================================

# The loads of scan_en are split in halves across their longer spread until
# each group is small enough for one buffer at its centre; the buffers are
# then grouped the same way, level by level, up to the port.
proc split_loads {iterms fanout} {
  if {[llength $iterms] <= $fanout} {
    return [list $iterms]
  }
  set insts {}
  foreach iterm $iterms {
    lappend insts [$iterm getInst]
  }
  set axis   [spread_axis $insts]
  set keyed  {}
  foreach iterm $iterms {
    lappend keyed [list [lindex [cell_centre [$iterm getInst]] $axis] $iterm]
  }
  set sorted {}
  foreach item [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $item 1]
  }
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $fanout] \
                 [split_loads [lrange $sorted $half end] $fanout]]
}

# Timing-driven placement buffers scan_en to its own fanout, and its leaves
# missed the slew limit. Every buffer on the scan_en net, the synthesized
# ones and the placer's, is taken out, and the loads behind them go back on
# the port net before the tree is built. An inverter stays as a load, since
# it carries the inverted enable to the count macro's shift-mode gating.
set enable_net [[$block findBTerm $scan_enable_port] getNet]
unset_dont_touch [get_nets $scan_enable_port]
set placer_cells {}
set enable_loads {}
set queue [list $enable_net]
while {[llength $queue] > 0} {
  set net   [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      lappend placer_cells $inst
      lappend queue [[$inst findITerm Y] getNet]
    } else {
      lappend enable_loads $iterm
    }
  }
}
foreach iterm $enable_loads {
  if {[$iterm getNet] ne $enable_net} {
    $iterm disconnect
    $iterm connect $enable_net
  }
}
foreach inst $placer_cells {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  if {$net ne "NULL"} {
    odb::dbNet_destroy $net
  }
}
puts "scan enable tree: [llength $placer_cells] placer buffers removed"

set tree_buffers {}
set level 0
while {1} {
  set loads {}
  foreach iterm [$enable_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] <= $scan_enable_fanout} {
    break
  }
  set group_index 0
  foreach group [split_loads $loads $scan_enable_fanout] {
    set name   "scan_en_buffer_${level}_$group_index"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set net    [odb::dbNet_create $block "scan_en_${level}_$group_index"]
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
      lassign [cell_centre [$iterm getInst]] x y
      incr sum_x $x
      incr sum_y $y
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm A] connect $enable_net
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    lappend tree_buffers $name
    incr group_index
  }
  puts "scan enable tree: level $level, $group_index buffers"
  incr level
}

global_connect

# ==============================================================================
# Port buffers
# ==============================================================================

# Every port that switches meets one buffer, so its outside load and drive
# stay apart from the logic. Clock inputs and the constant test ports are
# left out, and the write pins get their own drivers at the clock tree stage.
set port_buffer_cell BUFx2_ASAP7_75t_R
buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell -max_utilization 0
global_connect

proc switching_ports {} {
  set names {}
  foreach bterm [[current_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [string match phy_?_wr_* [$bterm getName]]} {
      continue
    }
    lappend names [$bterm getName]
  }
  return $names
}
lassign [port_buffers [switching_ports]] first_buffers

# ==============================================================================
# Placement again, repair and legalization
# ==============================================================================

global_placement -incremental -timing_driven -routability_driven -routability_target_rc_metric $route_target \
  -density $place_density -random_seed $place_seed
estimate_parasitics -placement
repair_design
repair_timing -setup

# An input port whose buffer the repair took out gets one again, as the
# repair of run L2 took the one of rst_n in 1.1.
lassign [port_buffers [dict keys $first_buffers]] kept_buffers lost_ports
foreach port $lost_ports {
  set bterm [$block findBTerm $port]
  if {[$bterm getIoType] ne "INPUT"} {
    fail "the repair took out the buffer of output $port"
  }
  insert_buffer -net [[$bterm getNet] getName] -buffer_cell $port_buffer_cell -buffer_name port_buffer
}
puts "port buffers put back after the repair: [llength $lost_ports]"
detailed_placement
optimize_mirroring

if {[catch {check_placement -verbose -report_file_name $report_dir/2_check_placement.rpt} message]} {
  fail "check_placement: $message"
}

# The port buffers are kept out of later repair, which took the one of
# rst_n out while working toward its setup margin. The write pins get
# their own drivers at the clock tree stage.
lassign [port_buffers [switching_ports]] buffers missing
dict for {port inst} $buffers {
  $inst setDoNotTouch 1
}
puts "port buffers: [dict size $buffers] kept, [llength $missing] ports on clocks, constants or no load"
check_macros $macro_halo
check_supplies [list $power_net $ground_net]
check_constraints $report_dir/2_check_setup.rpt

# Output ports on nets of their own
set shared {}
foreach net [$block getNets] {
  set outputs {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend outputs [$bterm getName]
    }
  }
  if {[llength $outputs] > 1} {
    lappend shared "[$net getName] ([join $outputs {, }])"
  }
}
if {[llength $shared] > 0} {
  fail "nets driving more than one output port: [join [lrange $shared 0 4] {; }]"
}

write_stage 2_place

# Netlist for the equivalence check, with the stitched chains and without
# the taps, which have no logic
write_verilog -remove_cells [list $tap_master] $build_dir/2_place.v

# ==============================================================================
# Reports
# ==============================================================================

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
with_output_to_variable timing {
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout} -digits 1
}
set handle [open $report_dir/2_place_timing.rpt w]
puts $handle $timing
close $handle
with_output_to_variable summary {
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_design_area
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
set handle [open $report_dir/2_place_summary.rpt w]
puts $handle $summary
close $handle
puts $summary

# Congestion of a trial global route; the written database keeps no routes.
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -allow_congestion -verbose -congestion_report_file $report_dir/2_place_congestion.rpt
