# ------------------------------------------------------------------------------
# views_parasitics.tcl  Extraction rules, net names and parasitic annotation
# ------------------------------------------------------------------------------

set extraction_rules $platform_dir/rcx_patterns.rules

# Process models in a rules file, from its DensityRate line. The extraction
# takes one of them, so a file with one model gives the same parasitics at
# every corner.
proc extraction_models {file} {
  if {![file readable $file]} {
    error "extraction rules $file not found"
  }
  set handle [open $file r]
  set text [read $handle]
  close $handle
  if {![regexp -line {^\s*DensityRate\s+(\d+)} $text -> models]} {
    error "extraction rules $file give no DensityRate line"
  }
  return $models
}

# Synthesis leaves some inner nets of the write lanes under a port's bit name
# (phy_b_wr_data[40]) after the port itself is driven through another net.
# A Verilog reader takes such a name for the port, so the netlist writer
# renames the net while SPEF and SDC keep the old name. Every session that
# writes or reads the extracted parasitics renames these nets first, in the
# same way, so that the netlist, the SPEF and the timer agree.
proc rename_port_shadows {} {
  set block [current_block]
  set renamed 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net  [$block findNet $name]
    if {$net eq "NULL" || $net eq [$bterm getNet]} {
      continue
    }
    set new_name "net_[string map {[ _ ] _} $name]"
    if {[$block findNet $new_name] ne "NULL"} {
      fail "cannot rename net $name: $new_name is taken"
    }
    $net rename $new_name
    incr renamed
  }
  puts "nets renamed from port names: $renamed"
}

# A driver without parasitics passes only where its net reaches no load, as
# on the unused carry outputs of the adders and the unused macro outputs.
proc check_annotation {} {
  with_output_to_variable text {
    report_parasitic_annotation -report_unannotated
  }
  if {![regexp {Found (\d+) unannotated drivers} $text -> total] ||
      ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    fail "parasitic annotation report not understood"
  }
  if {$partial > 0} {
    fail "$partial drivers have parasitics on part of their net"
  }
  set listed 0
  foreach line [split $text "\n"] {
    if {![regexp {^\s+(\S+)\s*$} $line -> name]} {
      continue
    }
    incr listed
    set pin [sta_pin $name]
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                      [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {[llength $loads] > 0} {
      fail "driver $name has loads but no parasitics"
    }
  }
  if {$listed != $total} {
    fail "parasitic annotation lists $listed of $total unannotated drivers"
  }
  puts "parasitics: every loaded driver annotated, $total drivers without a load"
}
