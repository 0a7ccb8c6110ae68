# ------------------------------------------------------------------------------
# crossing_report.tcl  Bound and hold relation of the read lanes' crossings
# ------------------------------------------------------------------------------
#
# Requirement 3 makes each lane's rclk asynchronous to clk_core, so a path
# from one into the other has no setup or hold relation of its own. Each
# lane's crossing set of the constraints holds the first flops of the seven
# Gray write pointer synchronizers and of the reset-release synchronizer
# (u_rclk_ready_sync). This report reads the final layout at SS, in each mode
# in a session of its own, and for every pin of each set asks:
#
#   - the set matches 8 pins a lane, the release synchronizer's among them;
#   - the latest path into the pin starts on the lane's rclk and ends under
#     the 800 ps path delay bound (OpenSTA's "path delay" group), not under
#     a setup check between the clocks;
#   - no hold path ends at the pin.
#
# A failed item prints FAIL and the report exits 1; a report that cannot be
# read or a pin that cannot be found stops it with ERROR.

source flow/settings.tcl
source flow/lib/common.tcl
source flow/lib/clock.tcl
source scripts/views_parasitics.tcl

proc setting {name default} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}

set database    [setting CROSSING_REPORT_DB    $build_dir/6_final.odb]
set spef_file   [setting CROSSING_REPORT_SPEF  ""]
set modes       [setting CROSSING_REPORT_MODES "func shift"]
set case_file   [setting CROSSING_REPORT_CASE  ""]
set report_file [setting CROSSING_REPORT_FILE  $build_dir/reports/crossing_report.rpt]

set lanes        {a b}
set pins_a_lane  8
set bound_ps     800.0
set set_pattern  {u_rd_lane_%1$s/g_write_ptr_sync*/stage1_q*/D u_rd_lane_%1$s/u_rclk_ready_sync/stage1_q*/D}
set release_pin  {u_rd_lane_%s/u_rclk_ready_sync/stage1_q*/D}

set mode_sdc [dict create func $func_sdc shift $shift_sdc]

# A case may replace the constraints of a mode before they are read.
if {$case_file ne ""} {
  if {![file readable $case_file]} {
    fail "crossing report cannot run: case $case_file not found"
  }
  source $case_file
}

# ==============================================================================
# Modes, one session each
# ==============================================================================

if {[llength $modes] > 1} {
  set lines {}
  set faults 0
  foreach mode $modes {
    set ::env(CROSSING_REPORT_MODES) $mode
    set status [catch {exec [info nameofexecutable] -no_init -no_splash -exit [info script] 2>@1} output]
    set rows 0
    foreach line [split $output "\n"] {
      if {[regexp {^row (.*)$} $line -> row]} {
        lappend lines $row
        incr rows
      } elseif {[regexp {^(FAIL|ERROR):} $line]} {
        lappend lines "$mode  $line"
      }
    }
    if {$status != 0 || $rows == 0} {
      incr faults
      if {$rows == 0} {
        lappend lines "$mode  FAIL: no crossing measured ([lindex [split [string trim $output] \n] end])"
      }
    }
  }
  file mkdir [file dirname $report_file]
  set handle [open $report_file w]
  puts $handle [join $lines \n]
  close $handle
  puts [join $lines \n]
  if {$faults > 0} {
    puts "crossing report: $faults of [llength $modes] modes have a crossing without its bound or with a hold check"
    exit 1
  }
  puts "crossing report: every crossing pin bounded at $bound_ps ps and without a hold check in [join $modes {, }]"
  exit 0
}

# ==============================================================================
# Design
# ==============================================================================

set mode $modes
if {![dict exists $mode_sdc $mode]} {
  fail "crossing report cannot run: unknown mode $mode"
}
if {![file readable $database]} {
  fail "crossing report cannot run: database $database not found"
}

read_kit 0
read_corners SS
if {[string match *.def $database]} {
  read_def $database
} else {
  read_db $database
}
rename_port_shadows

set ::clock_tree_built 1
read_constraints [dict get $mode_sdc $mode]
source $rc_file
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
if {$spef_file ne ""} {
  set spef_file [string map [list %s ss] $spef_file]
  if {![file readable $spef_file]} {
    fail "crossing report cannot run: parasitics $spef_file not found"
  }
  read_spef $spef_file
  check_annotation
} else {
  estimate_parasitics -placement
}

# ==============================================================================
# Crossings
# ==============================================================================

set faults 0
proc row {text} {
  puts "row $text"
}
proc item_fail {text} {
  global faults
  puts "FAIL: $text"
  incr faults
}

foreach lane $lanes {
  set pins [get_pins -quiet [format $set_pattern $lane]]
  set release [get_pins -quiet [format $release_pin $lane]]
  if {[llength $pins] != $pins_a_lane} {
    item_fail "lane $lane: the crossing set matches [llength $pins] pins, not $pins_a_lane"
  }
  if {[llength $release] != 1} {
    item_fail "lane $lane: [llength $release] release synchronizer pins found, not 1"
  }
  foreach pin [concat $pins $release] {
    set name [get_full_name $pin]
    if {[info exists seen($name)]} {
      continue
    }
    set seen($name) 1
    with_output_to_variable text {
      report_checks -to $pin -path_delay max -digits 2
    }
    set group ""
    set bound ""
    set start_clock ""
    set slack ""
    regexp {Path Group: ([^\n]+)} $text -> group
    regexp {\n\s*([-\d.]+)\s+[-\d.]+\s+max_delay\n} $text -> bound
    regexp {Startpoint: [^\n]+\n\s*\([^)]*clocked by (\S+)\)} $text -> start_clock
    regexp {\n\s*([-\d.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack
    set min_ends [llength [find_timing_paths -to $pin -path_delay min]]

    set verdict ok
    if {$group ne "path delay" || $bound eq "" || abs($bound - $bound_ps) > 0.01} {
      item_fail "$mode $name: latest path in group '$group' with bound '$bound', not the $bound_ps ps path delay"
      set verdict FAIL
    }
    if {$start_clock ne "rclk_$lane"} {
      item_fail "$mode $name: latest path starts on '$start_clock', not rclk_$lane"
      set verdict FAIL
    }
    if {$slack eq "" || $slack < 0} {
      item_fail "$mode $name: slack '$slack' under the bound"
      set verdict FAIL
    }
    if {$min_ends != 0} {
      item_fail "$mode $name: $min_ends hold paths end here"
      set verdict FAIL
    }
    set kind [expr {[string match *u_rclk_ready_sync* $name] ? "release" : "pointer"}]
    row [format "%-5s %-7s %-62s %-10s bound %6s ps  slack %7s ps  hold paths %d  %s" \
      $mode $kind $name $start_clock $bound $slack $min_ends $verdict]
  }
}

if {$faults > 0} {
  exit 1
}
exit 0
