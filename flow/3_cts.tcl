# ------------------------------------------------------------------------------
# 3_cts.tcl  Clock trees, forwarded clocks and repair
# ------------------------------------------------------------------------------

source flow/settings.tcl
source flow/lib/common.tcl
source flow/lib/clock.tcl

set_thread_count $thread_count
set report_dir $build_dir/reports
file mkdir $report_dir

# ==============================================================================
# Design
# ==============================================================================

# Setup is repaired at SS, hold at SS and FF, in one session.
set repair_corners {SS FF}

read_kit 0
read_corners $repair_corners
read_db $build_dir/2_place.odb
read_constraints $func_sdc func
source $rc_file
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

set block [current_block]

# The platform's clock wire estimate is 51 ohm/um; the trees are routed on
# M4 to M7, and M5 (19 ohm/um) stands for them.
set_wire_rc -clock -layer M5

# ==============================================================================
# Write launch paths
# ==============================================================================

# Every write pin gets the same path, so the bits leave together: one flop
# master in the band right above the pin and a driver of its own at the
# pin, both kept out of repair. As placed, the flops stood up to 35 um off
# in three Vt flavors, some behind a port buffer, and spread the bits by
# 110 ps at SS.
set launch_flop_cell   SDFHx1_ASAP7_75t_SL
set write_driver_cells {QN INVx3_ASAP7_75t_SL Q BUFx3_ASAP7_75t_SL}
set launch_rows        8

set core_box  [$block getCoreArea]
set row_pitch [dbu $row_height]
set site_step [dbu $site_width]
set launch_flop_master [[ord::get_db] findMaster $launch_flop_cell]
set write_count 0
set launch_flops {}
set write_cells  {}

foreach lane {a b} {
  set ports {}
  foreach bterm [$block getBTerms] {
    if {[string match phy_${lane}_wr_* [$bterm getName]] && [$bterm getIoType] eq "OUTPUT"} {
      set pin [$bterm getBBox]
      lappend ports [list [expr {([$pin xMin] + [$pin xMax]) / 2}] $bterm]
    }
  }
  set ports [lsort -integer -index 0 $ports]

  set slot 0
  foreach item $ports {
    lassign $item pin_x bterm
    set port [$bterm getName]
    set net  [$bterm getNet]

    # Back from the pin through buffers and inverters to the launch flop
    set chain     {}
    set inversions 0
    set driver [$net getFirstOutput]
    while {$driver ne "NULL" && [is_repeater [$driver getInst]]} {
      set inst [$driver getInst]
      lappend chain $inst
      if {[string match INV* [[$inst getMaster] getName]]} {
        incr inversions
      }
      set driver [[[$inst findITerm A] getNet] getFirstOutput]
    }
    if {$driver eq "NULL" || ![is_register [$driver getInst]] ||
        ![string match u_wr_lane_$lane/launch_* [plain_name [$driver getInst]]]} {
      fail "$port is not driven from a launch flop through buffers and inverters"
    }
    set flop   [$driver getInst]
    set output [[$driver getMTerm] getName]
    if {($output eq "QN") != ($inversions % 2 == 1)} {
      fail "$port has the wrong polarity from [plain_name $flop]/$output"
    }

    # Pin onto a driver of its own, and the cells left without a load removed
    $bterm disconnect
    set dead_net $net
    while {[llength [$dead_net getITerms]] == 1 && [llength [$dead_net getBTerms]] == 0} {
      set dead_driver [[$dead_net getFirstOutput] getInst]
      if {[lsearch -exact $chain $dead_driver] < 0} {
        break
      }
      set next_net [[$dead_driver findITerm A] getNet]
      odb::dbInst_destroy $dead_driver
      odb::dbNet_destroy $dead_net
      set dead_net $next_net
    }
    # A net left with the port's name reads as a second driver of the port
    # in the written netlist, so the flop's own net is renamed.
    set flop_net [[$flop findITerm $output] getNet]
    if {[$flop_net getName] eq $port} {
      $flop_net rename launch_q_${lane}_$write_count
    }

    set master [[ord::get_db] findMaster [dict get $write_driver_cells $output]]
    set write_driver [odb::dbInst_create $block $master write_driver_${lane}_$write_count]
    set write_net    [odb::dbNet_create $block write_out_${lane}_$write_count]
    [$write_driver findITerm A] connect [[$flop findITerm $output] getNet]
    [$write_driver findITerm Y] connect $write_net
    $bterm connect $write_net

    # Driver in the first row at the pin, flop in one of the rows above
    $flop swapMaster $launch_flop_master
    set driver_x [expr {($pin_x - [$master getWidth] / 2) / $site_step * $site_step}]
    set flop_x   [expr {($pin_x - [$launch_flop_master getWidth] / 2) / $site_step * $site_step}]
    set flop_row [expr {1 + $slot % $launch_rows}]
    $write_driver setLocation $driver_x [$core_box yMin]
    $write_driver setPlacementStatus PLACED
    set flop_y   [expr {[$core_box yMin] + $flop_row * $row_pitch}]
    $flop setLocation $flop_x $flop_y
    $flop setPlacementStatus PLACED

    # The enable mux ahead of the flop and the feedback inverter behind it
    # follow, so the flop output carries no long wire beside the driver.
    set neighbour_x [expr {$flop_x + [$launch_flop_master getWidth]}]
    set neighbours [list [[[$flop findITerm D] getNet] getFirstOutput]]
    set scan_loads {}
    foreach iterm [[[$flop findITerm $output] getNet] getITerms] {
      if {![$iterm isInputSignal] || [$iterm getInst] eq $write_driver} {
        continue
      }
      if {[is_register [$iterm getInst]]} {
        lappend scan_loads $iterm
      } else {
        lappend neighbours $iterm
      }
    }

    # The next flop of the scan chain may lie far off, so it is reached
    # through a buffer beside the flop.
    if {[llength $scan_loads] > 0} {
      set scan_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_SL] launch_scan_buffer_${lane}_$write_count]
      set scan_net    [odb::dbNet_create $block launch_scan_${lane}_$write_count]
      [$scan_buffer findITerm A] connect [[$flop findITerm $output] getNet]
      [$scan_buffer findITerm Y] connect $scan_net
      foreach iterm $scan_loads {
        move_pin $iterm $scan_net
      }
      lappend neighbours [$scan_buffer findITerm A]
    }
    foreach iterm $neighbours {
      if {$iterm eq "NULL" || [[$iterm getInst] isFixed] || [is_register [$iterm getInst]]} {
        continue
      }
      set inst [$iterm getInst]
      $inst setLocation $neighbour_x $flop_y
      $inst setPlacementStatus PLACED
      lappend write_cells $inst
      incr neighbour_x [[$inst getMaster] getWidth]
    }

    set_dont_touch [get_cells [plain_name $write_driver]]
    set_dont_touch [get_nets [$write_net getName]]

    # Hold repair buffered the flop's own net at the scan link and so
    # delayed the write bit behind it; the link's hold is mended past the
    # scan buffer instead.
    [[$flop findITerm $output] getNet] setDoNotTouch 1
    lappend launch_flops $flop
    lappend write_cells $flop $write_driver
    incr slot
    incr write_count
  }
}
detailed_placement
puts "write paths: $write_count pins on their own driver, launch flops above them"

# ==============================================================================
# Pins taken off the tree
# ==============================================================================

# Macro clock pins are hung on the register leaves after the tree is built.
# Left on the tree, they get a macro branch of their own that arrives well
# before the registers, which costs hold buffers on every macro input.
set clock_ports {clk_core rclk_a rclk_b}
set macro_clock_pins {}
foreach inst [macro_insts] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] in $clock_ports} {
        lappend macro_clock_pins [list $iterm [$bterm getName]]
        $iterm disconnect
      }
    }
  }
}
puts "clock tree: [llength $macro_clock_pins] macro clock pins taken off"

# Each forwarded clock inverter is moved onto its lane's launch leaf after
# the tree is built.
set wclk_inverters {}
foreach lane {a b} {
  set inverter [find_inst u_wr_lane_$lane/u_wclk_inv/u_inv]
  [$inverter findITerm A] disconnect
  dict set wclk_inverters $lane $inverter
}

# ==============================================================================
# Clock tree
# ==============================================================================

# The skew limit holds for every tree; the rclk capture band needs the
# tightest. Trees are not delayed to match one another: rclk must stay
# short, and clk_cfg is aligned by its tap below.
set tree_buffers   {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set root_buffer    BUFx16f_ASAP7_75t_SL
set tree_max_skew  30
set tree_max_slew  60
set sink_cluster   32

clock_tree_synthesis -buf_list $tree_buffers -root_buf $root_buffer \
  -max_skew $tree_max_skew -max_slew $tree_max_slew \
  -sink_clustering_size $sink_cluster -apply_ndr half -no_tree_balance
report_cts -out_file $report_dir/3_cts.rpt

# ==============================================================================
# Macros and forwarded clocks on the leaves
# ==============================================================================

# Each macro clock pin gets a copy of the nearest leaf buffer, fed from the
# same parent net, so the macro is clocked with the registers and the
# leaf's own registers carry no extra load.
set macro_index 0
foreach item $macro_clock_pins {
  lassign $item iterm port
  lassign [inst_centre [$iterm getInst]] x y
  set leaf   [nearest_leaf $port $x $y]
  set driver [[$leaf getFirstOutput] getInst]
  set parent [[$driver findITerm A] getNet]
  set buffer [odb::dbInst_create $block [$driver getMaster] macro_clock_buffer_$macro_index]
  set net    [odb::dbNet_create $block macro_clock_$macro_index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  set pin [$iterm getBBox]
  $buffer setLocation [$pin xMin] [$pin yMin]
  $buffer setPlacementStatus PLACED
  puts "clock tree: [plain_name [$iterm getInst]]/[[$iterm getMTerm] getName] beside [$leaf getName]"
  incr macro_index
}

# The launch flop nearest the wclk pin gives the inverter its leaf, so the
# data and wclk share the whole tree but that last net.
dict for {lane inverter} $wclk_inverters {
  set pin [[$block findBTerm wclk_$lane] getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set leaf [nearest_leaf clk_core $x $y "u_wr_lane_$lane/launch_*"]
  [$inverter findITerm A] connect $leaf
  puts "clock tree: wclk_$lane inverter on [$leaf getName]"
}

# ==============================================================================
# Constraints after the tree
# ==============================================================================

set ::clock_tree_built 1
read_constraints $func_sdc func
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ==============================================================================
# clk_cfg divider tap
# ==============================================================================

# The buffer that clocks the divider flop and the shift-mode leg of the
# clock mux moves to the tree net whose arrival brings clk_cfg to its flops
# at the mean clk_core arrival. Candidates are tried by measurement, since
# the wire to the divider adds to the net's own arrival.
set divider    [find_inst u_clk_rst/div_q\$_DFF_P_]
set cfg_mux    [find_inst u_clk_rst/u_cfg_mux/u_mux]

# The placer left the divider by the phase_sync pin, 70 um from its mux,
# and the inverter between them drove that wire as a clock. Both move next
# to the mux and the inverter is made stronger.
set divider_inverter [[[$cfg_mux findITerm A1] getNet] getFirstOutput]
if {$divider_inverter eq "NULL" || ![is_repeater [$divider_inverter getInst]]} {
  fail "the clk_cfg mux is not driven from the divider through an inverter"
}
set divider_inverter [$divider_inverter getInst]
set mux_x [[$cfg_mux getBBox] xMin]
set mux_y [[$cfg_mux getBBox] yMin]
$divider setLocation [expr {$mux_x - [[$divider getMaster] getWidth]}] $mux_y
$divider_inverter setLocation [expr {$mux_x - [[$divider getMaster] getWidth]}] [expr {$mux_y + [dbu $row_height]}]
$divider_inverter swapMaster [[ord::get_db] findMaster INVx4_ASAP7_75t_SL]

# Other loads of the divider output stay where they are, behind a buffer
# of their own beside the divider, so the divider drives only the short
# clock branch.
set far_loads {}
foreach iterm [[[$divider findITerm QN] getNet] getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && $inst ne $divider && $inst ne $divider_inverter} {
    lappend far_loads [sta_pin "[plain_name $inst]/[[$iterm getMTerm] getName]"]
  }
}
if {[llength $far_loads] > 0} {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $far_loads \
    -buffer_name divider_load_buffer -net_name divider_load
  foreach iterm [[[$divider findITerm QN] getNet] getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set load_buffer [$iterm getInst]
    }
  }
  $load_buffer setLocation [expr {$mux_x - [[$divider getMaster] getWidth]}] [expr {$mux_y - [dbu $row_height]}]
  $load_buffer setPlacementStatus PLACED
}
$divider swapMaster [[ord::get_db] findMaster SDFHx2_ASAP7_75t_SL]

# The divider and the shift-mode leg take their clock from a buffer of
# their own beside them, so the tap net drives one pin and the divider's
# clock pin gets a sharp edge after the long wire from the tap.
set tap_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL] divider_clock_buffer]
set tap_net    [odb::dbNet_create $block divider_clock]
$tap_net setSigType CLOCK
[$tap_buffer findITerm A] connect [[$divider findITerm CLK] getNet]
[$tap_buffer findITerm Y] connect $tap_net
move_pin [$divider findITerm CLK] $tap_net
move_pin [$cfg_mux findITerm B1] $tap_net
$tap_buffer setLocation $mux_x [expr {$mux_y - [dbu $row_height]}]
$tap_buffer setPlacementStatus PLACED

estimate_parasitics -placement
set tap_pins   [list [$tap_buffer findITerm A]]
set core_mean  [mean_clock_arrival clk_core ss]

proc divider_error {} {
  global core_mean
  return [expr {[mean_clock_arrival clk_cfg ss] - $core_mean}]
}

set divider_clock [sta_pin divider_clock_buffer/A]
set best_net   [[lindex $tap_pins 0] getNet]
set best_error [divider_error]
set target [expr {[lindex [edge_arrival $divider_clock clk_core ^ ss] 1] - $best_error}]
puts [format "clk_cfg tap: clk_core mean %.1f ps, clk_cfg %+.1f ps from it, divider clock wanted at %.1f ps" \
  $core_mean $best_error $target]

set candidates {}
dict for {name depth} [tree_nets clk_core] {
  set net [$block findNet $name]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || $net eq $tap_net} {
    continue
  }
  set arrival [edge_arrival [sta_pin "[plain_name [$driver getInst]]/[[$driver getMTerm] getName]"] clk_core ^ ss]
  if {$arrival ne ""} {
    lappend candidates [list [expr {abs([lindex $arrival 1] - $target)}] $name]
  }
}
foreach candidate [lrange [lsort -real -index 0 $candidates] 0 5] {
  set net [$block findNet [lindex $candidate 1]]
  foreach iterm $tap_pins {
    move_pin $iterm $net
  }
  estimate_parasitics -placement
  set error [divider_error]
  puts [format "clk_cfg tap: %-40s clk_cfg %+.1f ps" [$net getName] $error]
  if {abs($error) < abs($best_error)} {
    set best_net   $net
    set best_error $error
  }
}
foreach iterm $tap_pins {
  move_pin $iterm $best_net
}
estimate_parasitics -placement
puts [format "clk_cfg tap: %s, clk_cfg %+.1f ps from the clk_core mean" [$best_net getName] [divider_error]]

# ==============================================================================
# Repair and legalization
# ==============================================================================

# The launch flops join their drivers outside repair only now, since the
# tree builder stops on a register it may not touch. Repair also moves
# cells, so the write paths are locked in place until the stage is written.
foreach flop $launch_flops {
  set_dont_touch [get_cells [string map {[ \\[ ] \\]} [plain_name $flop]]]
}
foreach inst $write_cells {
  $inst setPlacementStatus LOCKED
}

read_shift_mode $repair_corners
estimate_parasitics -placement

set hold_margin 5

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
detailed_placement
optimize_mirroring
estimate_parasitics -placement

if {[catch {check_placement -verbose -report_file_name $report_dir/3_check_placement.rpt} message]} {
  fail "check_placement: $message"
}
check_macros $macro_halo
check_supplies [list $power_net $ground_net]

foreach inst $write_cells {
  $inst setPlacementStatus PLACED
}
write_stage 3_cts

# ==============================================================================
# Reports
# ==============================================================================

proc worst_slack {corner side} {
  set paths [find_timing_paths -scenes $corner -path_delay $side -sort_by_slack -group_path_count 1]
  if {[llength $paths] == 0} {
    fail "no $side paths at $corner"
  }
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

with_output_to_variable summary {
  foreach corner [string tolower $repair_corners] {
    puts [format "%s  setup %7.1f ps  hold %7.1f ps" [string toupper $corner] \
      [worst_slack $corner max] [worst_slack $corner min]]
  }
  foreach corner [string tolower $repair_corners] {
    puts [format "shift %s  hold %7.1f ps" [string toupper $corner] [worst_slack shift_$corner min]]
  }
  report_tns -digits 1
  report_tns -min -digits 1
  report_design_area
  foreach corner [string tolower $repair_corners] {
    puts "clock latency at [string toupper $corner]"
    report_clock_latency -scenes $corner -digits 1
    report_clock_skew -scenes $corner -digits 1
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
set handle [open $report_dir/3_cts_summary.rpt w]
puts $handle $summary
close $handle
puts $summary

foreach corner [string tolower $repair_corners] {
  foreach side {max min} {
    with_output_to_variable timing {
      report_checks -scenes $corner -path_delay $side -group_path_count 10 -endpoint_path_count 1 \
        -sort_by_slack -fields {slew cap fanout} -digits 1
    }
    set handle [open $report_dir/3_cts_timing_${corner}_$side.rpt w]
    puts $handle $timing
    close $handle
  }
}

# The stage fails here, after its results and reports are written, so a
# constraint fault can be read from them.
check_tree_constraints $report_dir/3_check_setup.rpt
