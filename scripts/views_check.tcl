# ------------------------------------------------------------------------------
# views_check.tcl  Parasitics, abstract and lane timing of the models
# ------------------------------------------------------------------------------

source flow/settings.tcl
source flow/lib/common.tcl
source flow/lib/clock.tcl
source scripts/views_parasitics.tcl

set views_dir   [expr {[info exists ::env(VIEWS_DIR)]     ? $::env(VIEWS_DIR)     : "build/views"}]
set corners     [expr {[info exists ::env(VIEWS_CORNERS)] ? $::env(VIEWS_CORNERS) : "SS TT FF"}]
set case_file   [expr {[info exists ::env(VIEWS_CASE)]    ? $::env(VIEWS_CASE)    : ""}]
set pin_file    $views_dir/lathe_ras_pins.csv
set spef_file   $views_dir/lathe_ras.spef
set report_file $views_dir/views_check.rpt

# Write bits valid from this long before to this long after the wclk rising
# edge at the pins, in ps ("Lathe-RAS specification", section 8)
set write_valid_before 200
set write_valid_after  150

# Model file of a corner where it is not lathe_ras_CORNER.lib, budget lines
# timed after the lane budgets, and the fault that a bad input must raise
set model_files    {}
set extra_budgets  {}
set expected_fault ""

# Copy of a corner's model in which one pin group is rewritten by a lambda,
# for the bad inputs
proc model_with_pin {corner pin rewrite} {
  global views_dir
  set handle [open $views_dir/lathe_ras_$corner.lib r]
  set text [read $handle]
  close $handle
  set start [string first "    pin(\"$pin\")" $text]
  set end   [string first "\n    \}\n" $text $start]
  if {$start < 0 || $end < 0} {
    error "model of $corner has no pin group $pin"
  }
  set group [apply $rewrite [string range $text $start $end]]
  set copy $views_dir/work/cases/lathe_ras_${corner}_$pin.lib
  file mkdir [file dirname $copy]
  set handle [open $copy w]
  puts -nonewline $handle [string replace $text $start $end $group]
  close $handle
  return $copy
}

if {$case_file ne ""} {
  if {![file readable $case_file]} {
    fail "views check cannot run: case $case_file not found"
  }
  source $case_file
  set report_file $views_dir/work/views_check_case.rpt
}

set lanes {a b}
set row_format "%-6s %-5s %-36s %9s  %s"

set faults 0
set fault_lines {}
proc miss {message} {
  global faults fault_lines
  puts "FAIL: $message"
  lappend fault_lines $message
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
# Parasitics, abstract and models, one corner a session
# ==============================================================================

if {[llength $corners] > 1} {
  set table {}

  # One SPEF for every corner, which holds only while the extraction rules
  # have a single process model
  if {[catch {extraction_models $extraction_rules} models]} {
    miss "parasitics: $models"
    lappend table "parasitics: FAIL, $models"
  } elseif {$models != 1} {
    miss "extraction rules $extraction_rules hold $models models, so one SPEF cannot serve every corner"
    lappend table "parasitics: FAIL, the extraction rules hold $models models, not one for every corner"
  } elseif {![file exists $spef_file] || [file size $spef_file] == 0} {
    miss "parasitics $spef_file missing or empty"
    lappend table "parasitics: FAIL, $spef_file missing or empty"
  } else {
    lappend table "parasitics: [file tail $spef_file] serves [join [lrange $corners 0 end-1] {, }] and [lindex $corners end],\
      as the extraction rules hold one process model"
  }

  # Abstract read back against the pin order
  read_lef $tech_lef
  read_lef $views_dir/lathe_ras.lef
  set scale [expr {1.0 / [[[ord::get_db] getTech] getDbUnitsPerMicron]}]
  set master [[ord::get_db] findMaster $design_name]
  if {$master eq "NULL"} {
    miss "abstract defines no macro $design_name"
    lappend table "abstract: FAIL, no macro $design_name"
  } else {
    set pins [read_pins $pin_file]
    set misplaced 0
    foreach row $pins {
      lassign $row port direction side layer x y
      set mterm [$master findMTerm $port]
      if {$mterm eq "NULL"} {
        miss "abstract has no pin $port"
        incr misplaced
        continue
      }
      if {[string tolower [$mterm getIoType]] ne $direction} {
        miss "abstract pin $port is [$mterm getIoType], not $direction"
        incr misplaced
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
        incr misplaced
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
    set result [expr {$misplaced == 0 && $signals == [llength $pins] && $supplies == 2 ? "pass" : "FAIL"}]
    lappend table "abstract $design_name: $size, $signals signal pins against [llength $pins] in the pin order,\
      $misplaced differ in direction, layer or place, $supplies supply pins, blockages on [join $layers { }]: $result"
  }

  # Model figures from a session per corner
  lappend table "" [format $row_format corner lane figure value result]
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
      } elseif {[regexp {^(FAIL|ERROR): (.*)$} $line -> kind message]} {
        lappend table "$corner  $line"
        lappend fault_lines $message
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

  # A bad input counts as caught only by the fault it was written for
  if {$case_file ne ""} {
    if {$expected_fault ne "" && [lsearch -regexp $fault_lines $expected_fault] >= 0} {
      puts "views check: case fault found: $expected_fault"
    } else {
      puts "views check: case fault not found: $expected_fault"
    }
  }
  if {$faults > 0} {
    puts "views check: $faults faults"
    exit 1
  }
  puts "views check: parasitics, abstract and models of [join $corners {, }] pass"
  exit 0
}

# ==============================================================================
# Model of one corner in a bench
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

# ==============================================================================
# Clocks and lane budgets
# ==============================================================================

# The clocks, the read windows and the loads are taken line by line from the
# functional constraints. The model holds the derates already.
set lane_lines {}
foreach {file pattern} {
  constraints/ports.tcl {^(set\s+phy_\w+\s|set_load\s)}
  constraints/func.sdc  {^(create_clock\s|create_generated_clock\s+-name\s+wclk_|set_clock_uncertainty\s|set_input_delay\s+-clock\s+rclk_[ab]\s.*\$phy_|set_output_delay\s.*wclk_a wclk_b)}
} {
  set handle [open $file r]
  foreach line [split [read $handle] "\n"] {
    if {[regexp $pattern $line]} {
      lappend lane_lines $line
    }
  }
  close $handle
}
if {[llength [lsearch -all -glob $lane_lines "set_input_delay -clock rclk_*"]] != 4} {
  fail "functional constraints do not give the four read windows against rclk_a and rclk_b"
}
if {[llength [lsearch -all -glob $lane_lines "create_generated_clock -name wclk_*"]] != 2} {
  fail "functional constraints do not define wclk_a and wclk_b"
}

# The write window is the specification's, so that a model is held to it
# whatever the constraints say.
foreach lane $lanes {
  lappend lane_lines \
    "set_output_delay -clock wclk_$lane -max $write_valid_before \$phy_${lane}_write" \
    "set_output_delay -clock wclk_$lane -min -$write_valid_after \$phy_${lane}_write"
}
foreach line [concat $lane_lines $extra_budgets] {
  puts "  $line"
  eval $line
}
set_propagated_clock [all_clocks]

# ==============================================================================
# Measurement
# ==============================================================================

proc object_name {object} {
  if {$object eq "" || $object eq "NULL"} {
    return "none"
  }
  return [get_full_name $object]
}

# Ports of a set whose worst path on either side is missing, or runs from
# or to another clock than the lane's. Inputs are taken as startpoints,
# outputs as endpoints.
proc unchecked_ports {ports from_clock to_clock} {
  set wrong {}
  foreach port $ports {
    set option [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    foreach side {max min} {
      set paths [find_timing_paths $option $port -path_delay $side]
      if {[llength $paths] == 0} {
        lappend wrong "[get_full_name $port] ($side: no path)"
        break
      }
      set path  [lindex $paths 0]
      set start [object_name [get_property $path startpoint_clock]]
      set end   [object_name [get_property $path endpoint_clock]]
      if {$start ne $from_clock || $end ne $to_clock} {
        lappend wrong "[get_full_name $port] ($side: $start to $end)"
        break
      }
    }
  }
  return $wrong
}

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

proc coverage {lane name ports wrong} {
  global row_format corner
  set total [llength $ports]
  set good  [expr {$total - [llength $wrong]}]
  set result [expr {$total > 0 && [llength $wrong] == 0 ? "pass" : "FAIL"}]
  if {$total == 0} {
    miss "lane $lane $name: no ports"
  }
  if {[llength $wrong] > 0} {
    set shown [lrange $wrong 0 4]
    if {[llength $wrong] > 5} {
      lappend shown "[expr {[llength $wrong] - 5}] more"
    }
    miss "lane $lane $name: [join $shown {, }]"
  }
  puts "row [format $row_format [string toupper $corner] $lane $name $good/$total $result]"
}

set period [get_property [get_clocks clk_core] period]

foreach lane $lanes {
  set read_ports  [get_ports phy_${lane}_rd_*]
  set write_ports [get_ports phy_${lane}_wr_*]
  set wclk        [get_ports wclk_$lane]

  # Every read bit has setup and hold against its rclk, and every write bit
  # is launched by clk_core and timed against its wclk
  coverage $lane "read bits checked at rclk_$lane" $read_ports \
    [unchecked_ports $read_ports rclk_$lane rclk_$lane]
  coverage $lane "write bits timed at wclk_$lane" $write_ports \
    [unchecked_ports $write_ports clk_core wclk_$lane]

  # wclk is clk_core inverted through the model, so its generated clock
  # takes the block's clock-to-output as latency
  if {[catch {get_timing_edges -from u_block/clk_core -to u_block/wclk_$lane} arcs]} {
    set arcs {}
  }
  set senses {}
  foreach arc $arcs {
    lappend senses [get_property $arc sense]
  }
  set senses [lsort -unique $senses]
  if {$senses ne "negative_unate"} {
    miss "lane $lane: the model's arc from clk_core to wclk_$lane is [expr {[llength $arcs] ? "of sense $senses" : "missing"}]"
  }
  puts "row [format $row_format [string toupper $corner] $lane "wclk_$lane arcs from clk_core, inverting" \
    [llength $arcs] [expr {$senses eq "negative_unate" ? "pass" : "FAIL"}]]"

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
  figure $lane "write slack, valid $write_valid_before ps before" $slack 0
  # The hold check launches on the next clk_core edge, a period later, and
  # wclk rises on the falling clk_core edge.
  lassign [worst_path min -to $write_ports] arrival slack check
  figure $lane "write clock-to-output, early" [expr {$arrival eq "" ? "" : $arrival - $period}]
  figure $lane "write slack, valid $write_valid_after ps after" $slack 0

  set edge [edge_arrival $wclk wclk_$lane ^ $corner]
  if {$edge eq ""} {
    figure $lane "wclk clock-to-output, late" "" "" wclk_out
  } else {
    figure $lane "wclk clock-to-output, late" [expr {[lindex $edge 1] - $period / 2}] "" wclk_out
  }
}

exit [expr {$faults > 0}]
