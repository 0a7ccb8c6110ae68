# ------------------------------------------------------------------------------
# route.tcl  Procedures shared by the routing and finishing stages
# ------------------------------------------------------------------------------

# ==============================================================================
# Fill
# ==============================================================================

# Decap cells, widest first, and plain fillers of every Vt, so no implant
# layer breaks between cells and every row is filled
proc fill_masters {} {
  global vt_list
  set masters {}
  foreach kind {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    foreach vt $vt_list {
      lappend masters ${kind}_ASAP7_75t_$vt
    }
  }
  return $masters
}

# ==============================================================================
# Reports
# ==============================================================================

proc write_report {file text} {
  set handle [open $file w]
  puts $handle $text
  close $handle
}

# Tracks over the adjusted capacity, from the total line of the congestion
# table that a global route prints
proc route_overflow {text} {
  if {![regexp -line {^Total\s+\d+\s+\d+\s+\S+\s+\d+ / +\d+ / +(\d+)} $text -> overflow]} {
    fail "global route printed no congestion total"
  }
  return $overflow
}

# Markers in a report of the detailed router, counted by rule and layer
proc count_markers {report} {
  if {![file exists $report]} {
    fail "router report $report not found"
  }
  set handle [open $report r]
  set counts {}
  set rule ""
  while {[gets $handle line] >= 0} {
    if {[regexp {violation type:\s*(.+)$} $line -> rule]} {
      set rule [string trim $rule]
    } elseif {$rule ne "" && [regexp {bbox = .* on Layer (\S+)} $line -> layer]} {
      dict incr counts "$rule $layer"
      set rule ""
    }
  }
  close $handle
  return $counts
}

# Worst slack of one corner and side, over every path group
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

proc timing_summary {corners} {
  with_output_to_variable summary {
    foreach corner [string tolower $corners] {
      puts [format "%s  setup %7.1f ps  hold %7.1f ps" [string toupper $corner] \
        [worst_slack $corner max] [worst_slack $corner min]]
    }
    foreach corner [string tolower $corners] {
      puts [format "shift %s  hold %7.1f ps" [string toupper $corner] [worst_slack shift_$corner min]]
    }
    report_tns -digits 1
    report_tns -min -digits 1
    report_check_types -max_slew -max_capacitance -max_fanout -violators
  }
  return $summary
}
