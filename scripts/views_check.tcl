# ------------------------------------------------------------------------------
# views_check.tcl  Abstract read-back and lane timing of the models
# ------------------------------------------------------------------------------

source flow/settings.tcl
source flow/lib/common.tcl
source flow/lib/clock.tcl

set views_dir   [expr {[info exists ::env(VIEWS_DIR)]     ? $::env(VIEWS_DIR)     : "build/views"}]
set corners     [expr {[info exists ::env(VIEWS_CORNERS)] ? $::env(VIEWS_CORNERS) : "SS TT FF"}]
set case_file   [expr {[info exists ::env(VIEWS_CASE)]    ? $::env(VIEWS_CASE)    : ""}]
set pin_file    $views_dir/lathe_ras_pins.csv
set report_file $views_dir/views_check.rpt

# Model file of a corner where it is not lathe_ras_CORNER.lib, and budget
# lines timed after those of the functional constraints
set model_files   {}
set extra_budgets {}

if {$case_file ne ""} {
  if {![file readable $case_file]} {
    fail "views check cannot run: case $case_file not found"
  }
  source $case_file
  set report_file $views_dir/work/views_check_case.rpt
}

set lanes {a b}
set row_format "%-6s %-5s %-34s %9s  %s"

set faults 0
proc miss {message} {
  global faults
  puts "FAIL: $message"
  incr faults
}

proc read_pins {file} {
  if {![file readable $file]} {
    fail "pin order $file not found"
  }
  set handle [open $file r]
  gets $handle
  set pins {}
  while {[gets $handle line] >= 0} {
    lappend pins [split $line ,]
  }
  close $handle
  return $pins
}

# ==============================================================================
# Abstract and models, one corner a session
# ==============================================================================

if {[llength $corners] > 1} {
  set table {}

  # Abstract read back against the pin order
  read_lef $tech_lef
  read_lef $views_dir/lathe_ras.lef
  set scale [expr {1.0 / [[[ord::get_db] getTech] getDbUnitsPerMicron]}]
  set master [[ord::get_db] findMaster $design_name]
  if {$master eq "NULL"} {
    miss "abstract defines no macro $design_name"
  } else {
    set pins [read_pins $pin_file]
    foreach row $pins {
      lassign $row port direction side layer x y
      set mterm [$master findMTerm $port]
      if {$mterm eq "NULL"} {
        miss "abstract has no pin $port"
        continue
      }
      if {[string tolower [$mterm getIoType]] ne $direction} {
        miss "abstract pin $port is [$mterm getIoType], not $direction"
      }
      set found 0
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[[$box getTechLayer] getName] eq $layer &&
              [$box xMin] * $scale <= $x && $x <= [$box xMax] * $scale &&
              [$box yMin] * $scale <= $y && $y <= [$box yMax] * $scale} {
            set found 1
          }
        }
      }
      if {!$found} {
        miss "abstract pin $port has no $layer shape at ($x, $y)"
      }
    }
    set supplies 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        incr supplies
      }
    }
    set signals [expr {[llength [$master getMTerms]] - $supplies}]
    if {$signals != [llength $pins]} {
      miss "abstract has $signals signal pins, the pin order [llength $pins]"
    }
    if {$supplies != 2} {
      miss "abstract has $supplies supply pins, not 2"
    }
    set layers {}
    foreach box [$master getObstructions] {
      set name [[$box getTechLayer] getName]
      if {$name ni $layers} {
        lappend layers $name
      }
    }
    if {[llength $layers] == 0} {
      miss "abstract has no blockages"
    }
    set size [format "%.3f x %.3f um" [expr {[$master getWidth] * $scale}] [expr {[$master getHeight] * $scale}]]
    puts "abstract: $size, $signals signal and $supplies supply pins, blockages on [join $layers { }]"
    lappend table "abstract $design_name: $size, $signals signal pins as in the pin order, $supplies supply pins, blockages on [join $layers { }]"
  }

  # Model figures from a session per corner
  lappend table "" [format $row_format corner lane figure ps result]
  set figures {}
  foreach corner $corners {
    set ::env(VIEWS_CORNERS) $corner
    set status [catch {exec [info nameofexecutable] -no_init -no_splash -exit [info script] 2>@1} output]
    set rows 0
    foreach line [split $output "\n"] {
      if {[regexp {^row (.*)$} $line -> row]} {
        lappend table $row
        incr rows
      } elseif {[regexp {^figure (\S+) (\S+) (\S+) (\S+)$} $line -> figure_corner lane name value]} {
        dict set figures $figure_corner $lane $name $value
      } elseif {[regexp {^(FAIL|ERROR):} $line]} {
        lappend table "$corner  $line"
      }
    }
    if {$status != 0 || $rows == 0} {
      incr faults
      if {$rows == 0} {
        lappend table "$corner  FAIL: no figures ([lindex [split [string trim $output] \n] end])"
      }
    }
  }

  # Corners against each other
  lappend table ""
  foreach lane $lanes {
    foreach name {write_out wclk_out} {
      if {![dict exists $figures ss $lane $name] || ![dict exists $figures ff $lane $name]} {
        miss "lane $lane $name not measured at both SS and FF"
        lappend table "lane $lane $name: FAIL, not measured at both SS and FF"
        continue
      }
      set slow [dict get $figures ss $lane $name]
      set fast [dict get $figures ff $lane $name]
      set result [expr {$fast < $slow ? "pass" : "FAIL"}]
      if {$fast >= $slow} {
        miss "lane $lane $name at FF ($fast ps) is not below SS ($slow ps)"
      }
      lappend table [format "lane %s %-9s clock-to-output  FF %6.1f ps  SS %6.1f ps  FF below SS: %s" $lane $name $fast $slow $result]
    }
  }

  file mkdir [file dirname $report_file]
  set handle [open $report_file w]
  puts $handle [join $table \n]
  close $handle
  puts [join $table \n]
  if {$faults > 0} {
    puts "views check: $faults faults"
    exit 1
  }
  puts "views check: abstract and models of [join $corners {, }] pass"
  exit 0
}

# ==============================================================================
# Model of one corner in a test bench
# ==============================================================================

set corner [string tolower $corners]
set model_file $views_dir/lathe_ras_$corner.lib
if {[dict exists $model_files $corner]} {
  set model_file [dict get $model_files $corner]
}
if {![file readable $model_file]} {
  fail "model $model_file not found"
}
define_corners $corner
read_liberty -corner $corner $model_file

# A top that holds the block alone, with its ports named as the block's
set widths    {}
set direction {}
foreach row [read_pins $pin_file] {
  set port [lindex $row 0]
  if {[regexp {^(\w+)\[(\d+)\]$} $port -> base index]} {
    if {![dict exists $widths $base] || $index > [dict get $widths $base]} {
      dict set widths $base $index
    }
  } else {
    set base $port
    dict set widths $base -1
  }
  dict set direction $base [lindex $row 1]
}
set declarations {}
set connections  {}
dict for {base high} $widths {
  set range [expr {$high >= 0 ? "\[$high:0\] " : ""}]
  lappend declarations "  [dict get $direction $base] ${range}$base;"
  lappend connections  "    .$base\($base\)"
}
set bench_dir $views_dir/work/$corner
file mkdir $bench_dir
set handle [open $bench_dir/lathe_ras_bench.v w]
puts $handle "module lathe_ras_bench ([join [dict keys $widths] {, }]);"
puts $handle [join $declarations \n]
puts $handle "  $design_name u_block (\n[join $connections ,\n]\n  );"
puts $handle "endmodule"
close $handle
read_verilog $bench_dir/lathe_ras_bench.v
link_design lathe_ras_bench

# The clocks, the lane budgets and the loads are taken from the functional
# constraints line by line. The model holds the derates already.
set lane_lines {}
foreach {file pattern} {
  constraints/ports.tcl {^(set\s+phy_\w+\s|set_load\s)}
  constraints/func.sdc  {^(create_clock\s|create_generated_clock\s+-name\s+wclk_|set_clock_uncertainty\s|set_(input|output)_delay\s+-clock\s+[rw]clk_[ab]\s.*\$phy_|set_output_delay\s.*wclk_a wclk_b)}
} {
  set handle [open $file r]
  foreach line [split [read $handle] "\n"] {
    if {[regexp $pattern $line]} {
      lappend lane_lines $line
    }
  }
  close $handle
}
foreach kind {{set_input_delay -clock rclk_} {set_output_delay -clock wclk_}} {
  if {[llength [lsearch -all -glob $lane_lines "$kind*"]] != 4} {
    fail "functional constraints do not give four '$kind' lane budgets"
  }
}
foreach line [concat $lane_lines $extra_budgets] {
  puts "  $line"
  eval $line
}
set_propagated_clock [all_clocks]

# Worst path of a set, with its arrival, slack and the model's check
proc worst_path {side args} {
  set paths [find_timing_paths {*}$args -path_delay $side -sort_by_slack -group_path_count 1]
  if {[llength $paths] == 0} {
    return {}
  }
  set path [lindex $paths 0]
  with_output_to_variable text {
    report_checks {*}$args -path_delay $side -digits 3
  }
  set check ""
  regexp -line {^\s*(-?[\d.]+)\s+\S+\s+library (setup|hold) time} $text -> check
  return [list [get_property $path arrival] [get_property $path slack] $check]
}

proc figure {lane name value {target ""} {key ""}} {
  global row_format corner
  if {$value eq ""} {
    miss "lane $lane $name could not be measured"
    puts "row [format $row_format [string toupper $corner] $lane $name - {not measured}]"
    return
  }
  set result ""
  if {$target ne ""} {
    set result [expr {$value >= $target ? "pass" : "MISS"}]
    if {$value < $target} {
      miss [format "lane %s %s %.1f ps below %s ps" $lane $name $value $target]
    }
  }
  puts "row [format $row_format [string toupper $corner] $lane $name [format %.1f $value] $result]"
  if {$key ne ""} {
    puts "figure $corner $lane $key [format %.1f $value]"
  }
}

set period [get_property [get_clocks clk_core] period]

foreach lane $lanes {
  set read_ports  [get_ports phy_${lane}_rd_*]
  set write_ports [get_ports phy_${lane}_wr_*]

  # Read bits against rclk at the pins
  lassign [worst_path max -from $read_ports] arrival slack check
  figure $lane "read setup time, model" [expr {$check eq "" ? "" : -$check}]
  figure $lane "read setup slack" $slack 0
  lassign [worst_path min -from $read_ports] arrival slack check
  figure $lane "read hold time, model" $check
  figure $lane "read hold slack" $slack 0

  # Write bits and wclk from the clk_core edge
  lassign [worst_path max -to $write_ports] arrival slack check
  figure $lane "write clock-to-output, late" $arrival "" write_out
  figure $lane "write setup slack" $slack 0
  # The hold check launches on the next clk_core edge, a period later, and
  # wclk rises on the falling clk_core edge.
  lassign [worst_path min -to $write_ports] arrival slack check
  figure $lane "write clock-to-output, early" [expr {$arrival eq "" ? "" : $arrival - $period}]
  figure $lane "write hold slack" $slack 0

  set edge [edge_arrival [get_ports wclk_$lane] wclk_$lane ^ $corner]
  if {$edge eq ""} {
    figure $lane "wclk clock-to-output, late" "" "" wclk_out
  } else {
    figure $lane "wclk clock-to-output, late" [expr {[lindex $edge 1] - $period / 2}] "" wclk_out
  }
}

exit [expr {$faults > 0}]
