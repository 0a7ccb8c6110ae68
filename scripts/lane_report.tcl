# ------------------------------------------------------------------------------
# lane_report.tcl  Lane clock insertion, skew and write spread
# ------------------------------------------------------------------------------

source flow/settings.tcl
source flow/lib/common.tcl
source flow/lib/clock.tcl
source scripts/views_parasitics.tcl

proc setting {name default} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}

# A %s in the parasitics file stands for the corner, in lower case.
set database    [setting LANE_REPORT_DB      $build_dir/3_cts.odb]
set spef_file   [setting LANE_REPORT_SPEF    ""]
set corners     [setting LANE_REPORT_CORNERS "SS TT FF"]
set case_file   [setting LANE_REPORT_CASE    ""]
set report_file [setting LANE_REPORT_FILE    $build_dir/reports/lane_report.rpt]

# ==============================================================================
# Targets
# ==============================================================================

set lanes            {a b}
set core_clock       clk_core
set read_clock       rclk_%s
set write_clock      wclk_%s
set capture_pattern  u_rd_lane_%s/capture_*
set launch_pattern   u_wr_lane_%s/launch_*
set write_ports      phy_%s_wr_*
set divider_pattern  u_clk_rst/div_q*

# clk_core sinks on macros, by master and clock pin
set core_macro_pins {
  fakeregfile_64x64/rclk  "FIFO read clocks"
  fakeram7_64x256/clk     "buffer macros"
  fakeram7_256x32/clk     "count macro"
}

# ps
set core_insertion_target     350
set core_skew_target           80
set rclk_insertion_target     120
set rclk_skew_target           50
set write_spread_target       100

# Clock-pin slew is held to 60 ps at TT by sign-off, and only reported at
# the other corners.
set clock_slew_target          60
set clock_slew_corner          TT

if {$case_file ne ""} {
  if {![file readable $case_file]} {
    fail "lane report cannot run: case $case_file not found"
  }
  source $case_file
}

set row_format "%-6s %-9s %-26s %9s %8s  %s"

# ==============================================================================
# Corners, one session each
# ==============================================================================

# A generated clock's latency mixes the corners loaded in one session, so
# each corner is measured by a session of its own and the rows gathered here.
if {[llength $corners] > 1} {
  set table [list [format $row_format corner clock figure value target result]]
  set faults 0
  foreach corner $corners {
    set ::env(LANE_REPORT_CORNERS) $corner
    set status [catch {exec [info nameofexecutable] -no_init -no_splash -exit [info script] 2>@1} output]
    set rows 0
    foreach line [split $output "\n"] {
      if {[regexp {^row (.*)$} $line -> row]} {
        lappend table $row
        incr rows
      } elseif {[regexp {^(FAIL|ERROR):} $line]} {
        lappend table "$corner  $line"
      }
    }
    if {$status != 0 || $rows == 0} {
      incr faults
      if {$rows == 0} {
        lappend table "$corner  FAIL: no figures measured ([lindex [split [string trim $output] \n] end])"
      }
    }
  }
  file mkdir [file dirname $report_file]
  set handle [open $report_file w]
  puts $handle [join $table \n]
  close $handle
  puts [join $table \n]
  if {$faults > 0} {
    puts "lane report: $faults of [llength $corners] corners miss a target or could not be measured"
    exit 1
  }
  puts "lane report: every figure within its target at [join $corners {, }]"
  exit 0
}

# ==============================================================================
# Design
# ==============================================================================

set corner [string tolower $corners]
if {$corner ni {ss tt ff}} {
  fail "lane report cannot run: unknown corner $corners"
}
if {![file readable $database]} {
  fail "lane report cannot run: database $database not found"
}

read_kit 0
read_corners [list $corners]
if {[string match *.def $database]} {
  read_def $database
} else {
  read_db $database
}
rename_port_shadows

set ::clock_tree_built 1
read_constraints $func_sdc
source $rc_file
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
if {$spef_file ne ""} {
  set spef_file [string map [list %s $corner] $spef_file]
  if {![file readable $spef_file]} {
    fail "lane report cannot run: parasitics $spef_file not found"
  }
  read_spef $spef_file
  check_annotation
} else {
  estimate_parasitics -placement
}

# ==============================================================================
# Measurement
# ==============================================================================

set faults 0
proc miss {message} {
  global faults
  puts "FAIL: $message"
  incr faults
}

proc figure {clock name value target} {
  global row_format corners
  if {$value eq ""} {
    miss "$clock $name could not be measured"
    set result "not measured"
    set value "-"
  } elseif {$target ne "-" && $value > $target} {
    miss [format "%s %s %.1f ps over the target of %s ps" $clock $name $value $target]
    set result "MISS"
    set value [format %.1f $value]
  } else {
    set result [expr {$target eq "-" ? "" : "pass"}]
    set value [format %.1f $value]
  }
  puts "row [format $row_format $corners $clock $name $value $target $result]"
}

proc note {clock text} {
  global corners
  puts "row [format "%-6s %-9s %s" $corners $clock $text]"
}

proc clock_exists {clock} {
  if {[catch {get_clocks $clock} found] || [llength $found] == 0} {
    miss "clock $clock is not defined"
    return 0
  }
  return 1
}

# Latest arrival and its spread over a set of clock pins, on the late side
proc pin_latencies {pins clock} {
  global corner corners
  set lates {}
  foreach pin $pins {
    set arrival [edge_arrival $pin $clock ^ $corner]
    if {$arrival eq ""} {
      miss "[get_full_name $pin] sees no rising edge of $clock"
      continue
    }
    lappend lates [list [lindex $arrival 1] [get_full_name $pin]]
  }
  if {[llength $lates] == 0} {
    return {}
  }
  set lates [lsort -real -index 0 $lates]
  lassign [lindex $lates 0] first first_pin
  lassign [lindex $lates end] last last_pin
  puts [format "%s %s: earliest %.1f ps at %s, latest %.1f ps at %s" $corners $clock $first $first_pin $last $last_pin]
  return [list $last [expr {$last - $first}] $last_pin $first $first_pin]
}

# clk_core over every sink, the register and macro clock pins. Clock gates
# are not sinks. The divider flop hangs on an early tap by design, so it
# stays out and its arrival is printed beside the figures.
if {[clock_exists $core_clock]} {
  set pins {}
  set divider_pins {}
  set unlisted {}
  foreach pin [all_registers -clock $core_clock -clock_pins] {
    set cell   [$pin instance]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master]} {
      continue
    }
    if {[string match $divider_pattern [get_full_name $cell]]} {
      lappend divider_pins $pin
      continue
    }
    if {$master in $macro_masters} {
      if {![dict exists $core_macro_pins $master/[get_property $pin lib_pin_name]]} {
        lappend unlisted [get_full_name $pin]
      }
      continue
    }
    lappend pins $pin
  }
  if {[llength $unlisted] > 0} {
    miss "[llength $unlisted] macro clock pins on $core_clock are of no listed kind, [lindex $unlisted 0] first"
  }
  set register_count [llength $pins]
  if {$register_count == 0} {
    miss "no register of $core_clock found"
  }

  # Macro pins are looked up by name on every instance, so a macro whose
  # clock pin is off the clk_core tree fails here.
  set kinds [list "$register_count registers"]
  set macro_count 0
  dict for {key kind} $core_macro_pins {
    lassign [split $key /] master port
    set found 0
    set missing {}
    foreach cell [get_cells -quiet -hierarchical * -filter "ref_name == $master"] {
      set pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == $port"]
      if {[llength $pin] != 1 || $core_clock ni [lmap clock [get_property $pin clocks] {get_full_name $clock}]} {
        lappend missing [get_full_name $cell]
        continue
      }
      lappend pins $pin
      incr found
    }
    if {[llength $missing] > 0} {
      miss "[llength $missing] instances of $master have no $port pin on $core_clock, [lindex $missing 0] first"
    }
    if {$found == 0 && [llength $missing] == 0} {
      miss "no instance of $master found"
    }
    lappend kinds "$found $kind"
    incr macro_count $found
  }
  if {$macro_count == 0} {
    miss "no macro clock pin of $core_clock found"
  }

  lassign [pin_latencies $pins $core_clock] insertion skew last_pin first first_pin
  figure $core_clock "insertion, [llength $pins] sinks" $insertion $core_insertion_target
  figure $core_clock "skew, [llength $pins] sinks" $skew $core_skew_target
  note $core_clock "sinks: [join $kinds {, }]"
  if {$insertion ne ""} {
    note $core_clock [format "latest %.1f ps at %s" $insertion $last_pin]
    note $core_clock [format "earliest %.1f ps at %s" $first $first_pin]
  }
  foreach pin $divider_pins {
    set arrival [edge_arrival $pin $core_clock ^ $corner]
    set late [expr {$arrival eq "" ? "no arrival" : [format "%.1f ps" [lindex $arrival 1]]}]
    note $core_clock "left out: [get_full_name $pin] at $late, divider on its early tap"
  }
}

# Worst slew at any register or macro clock pin
set slew_pins [all_registers -clock_pins]
if {[llength $slew_pins] == 0} {
  miss "no register clock pin found"
} else {
  set worst_slew ""
  foreach pin $slew_pins {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && ($worst_slew eq "" || $slew > $worst_slew)} {
      set worst_slew $slew
      set worst_pin  [get_full_name $pin]
    }
  }
  if {$worst_slew ne ""} {
    puts [format "%s clock pin slew: worst %.1f ps at %s" $corners $worst_slew $worst_pin]
  }
  set target [expr {[string toupper $corner] eq $clock_slew_corner ? $clock_slew_target : "-"}]
  figure clocks "pin slew, [llength $slew_pins] pins" $worst_slew $target
}

foreach lane $lanes {

  # Read clock to the capture flops
  set clock [format $read_clock $lane]
  if {[clock_exists $clock]} {
    set pattern [format $capture_pattern $lane]
    set pins {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      if {[string match $pattern [get_full_name [$pin instance]]]} {
        lappend pins $pin
      }
    }
    if {[llength $pins] == 0} {
      miss "no capture flop of $clock matches $pattern"
    }
    lassign [pin_latencies $pins $clock] insertion skew
    figure $clock "insertion, [llength $pins] flops" $insertion $rclk_insertion_target
    figure $clock "skew, capture flops" $skew $rclk_skew_target
  }

  # Write bits against the forwarded clock at the pins. The clock path to
  # each launch flop is taken at its mean, as the wclk edge is, so the
  # shared tree adds no early-late spread; the data path keeps both.
  set clock [format $write_clock $lane]
  if {![clock_exists $clock] || ![clock_exists $core_clock]} {
    continue
  }
  set edge [edge_arrival [get_ports $clock] $clock ^ $corner]
  if {$edge eq ""} {
    miss "$clock has no rising edge at its pin"
    continue
  }
  set edge [expr {([lindex $edge 0] + [lindex $edge 1]) / 2}]
  set pattern [format $launch_pattern $lane]
  set ports [get_ports [format $write_ports $lane] -filter "direction == output"]
  if {[llength $ports] == 0} {
    miss "no write port matches [format $write_ports $lane]"
    continue
  }
  set earliest ""
  set latest   ""
  foreach port $ports {
    set name   [get_full_name $port]
    set starts [get_fanin -to $port -startpoints_only -flat]
    if {[llength $starts] != 1 || ![string match $pattern [get_full_name [$starts instance]]]} {
      miss "$name is not driven by exactly one launch flop matching $pattern"
      continue
    }
    set launch [edge_arrival $starts $core_clock ^ $corner]
    set rise   [edge_arrival $port $core_clock ^ $corner r]
    set fall   [edge_arrival $port $core_clock ^ $corner f]
    if {$launch eq "" || $rise eq "" || $fall eq ""} {
      miss "$name has no arrival from the $core_clock edge"
      continue
    }
    lassign $launch clock_early clock_late
    set clock_mean [expr {($clock_early + $clock_late) / 2}]
    set early [expr {min([lindex $rise 0], [lindex $fall 0]) - $clock_early + $clock_mean - $edge}]
    set late  [expr {max([lindex $rise 1], [lindex $fall 1]) - $clock_late  + $clock_mean - $edge}]
    if {$earliest eq "" || $early < $earliest} {
      set earliest $early
    }
    if {$latest eq "" || $late > $latest} {
      set latest $late
    }
  }
  if {$earliest eq ""} {
    figure $clock "write spread" "" $write_spread_target
    continue
  }
  figure $clock "write bits from edge" $earliest -
  figure $clock "write bits to edge" $latest -
  figure $clock "write spread, [llength $ports] bits" [expr {$latest - $earliest}] $write_spread_target
}

if {$faults > 0} {
  exit 1
}
exit 0
