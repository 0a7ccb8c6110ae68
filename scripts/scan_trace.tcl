# ------------------------------------------------------------------------------
# scan_trace.tcl  Scan chain lengths and polarities from a netlist
# ------------------------------------------------------------------------------
# Usage: tclsh scripts/scan_trace.tcl NETLIST PACKAGE REPORT
# Exit 0 when every chain traces cleanly, 1 when a chain is broken, 2 when
# the netlist or the settings cannot be read.

if {[llength $argv] != 3} {
  puts stderr "usage: scan_trace.tcl NETLIST PACKAGE REPORT"
  exit 2
}
lassign $argv netlist_file package_file report_file

proc cannot_run {message} {
  puts stderr "scan_trace: cannot run: $message"
  exit 2
}

if {![info exists ::env(FLOW_HOME)]} {
  set ::env(FLOW_HOME) /opt/orfs/flow
}
# The settings are read apart, so that their names cannot clash with these.
set settings [interp create]
if {[catch {$settings eval {source flow/settings.tcl; set scan_domains}} scan_domains]} {
  cannot_run "flow/settings.tcl gives no scan_domains: $scan_domains"
}
interp delete $settings

# ==============================================================================
# Netlist
# ==============================================================================

if {[catch {open $netlist_file r} handle]} {
  cannot_run "$netlist_file: $handle"
}
set text [read $handle]
close $handle

regsub -all {/\*.*?\*/} $text " " text
regsub -all -line {//.*$} $text "" text

# A semicolon inside an escaped name would split its statement.
if {[regexp {\\[^\s]*;} $text name]} {
  cannot_run "escaped name with a semicolon: $name"
}

set net_pattern {\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*(?:\s*\[\s*\d+\s*\])?|\d+'[bB][01xXzZ]+}

proc net_name {raw} {
  return [regsub -all {\s} $raw ""]
}

# Cells along a chain: scan flops, buffers and inverters
proc cell_kind {master} {
  if {[regexp {^SDF[HL]x\d+_ASAP7_75t_(R|L|SL)$} $master]} {
    return scan
  }
  if {[regexp {^(BUFx\w+|HB\dxp\d+)_ASAP7_75t_(R|L|SL)$} $master]} {
    return buffer
  }
  if {[regexp {^(INVx\w+|CKINVDCx\w+)_ASAP7_75t_(R|L|SL)$} $master]} {
    return inverter
  }
  return other
}

set modules     0
set module_ends 0
set outputs     {}
set port_width  {}
set alias_of    {}
array set loads {}
array set output_net {}
array set inst_kind {}
set instances 0

foreach statement [split $text ";"] {
  set statement [string trim $statement]
  if {$statement eq ""} {
    continue
  }
  if {[regexp {^endmodule\s*(.*)$} $statement -> rest]} {
    incr module_ends
    set statement [string trim $rest]
    if {$statement eq ""} {
      continue
    }
  }
  if {[regexp {^module\s+(\S+)\s*\(} $statement -> module_name]} {
    incr modules
    continue
  }
  if {[regexp {^(input|output|inout|wire)\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$} $statement -> kind msb lsb names]} {
    if {$kind in {input output}} {
      foreach name [split $names ,] {
        set name [net_name $name]
        if {$msb eq ""} {
          set bits [list $name]
        } else {
          set bits {}
          for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
            lappend bits "$name\[$bit\]"
          }
          dict set port_width $name [llength $bits]
        }
        if {$kind eq "output"} {
          foreach bit $bits {
            dict set outputs $bit 1
          }
        }
      }
    }
    continue
  }
  if {[regexp {^assign\s+(.*?)\s*=\s*(.*)$} $statement -> left right]} {
    if {![regexp "^($net_pattern)\\s*\$" "$left " -> left] || ![regexp "^($net_pattern)\\s*\$" "$right " -> right]} {
      cannot_run "assign that is not one net to one net: $statement"
    }
    set left  [net_name $left]
    set right [net_name $right]
    dict lappend alias_of $left $right
    dict lappend alias_of $right $left
    continue
  }
  if {[regexp {^(\S+)\s+(\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)$} $statement -> master inst pins]} {
    set inst [net_name $inst]
    set kind [cell_kind $master]
    set inst_kind($inst) $kind
    incr instances
    set rest $pins
    if {$kind eq "other"} {
      # Buses of macros and wide cells, which no chain passes
      regsub -all {\.\s*\w+\s*\(\s*\{[^{}]*\}\s*\)} $rest "" rest
    }
    foreach {whole pin net} [regexp -all -inline "\\.\\s*(\\w+)\\s*\\(\\s*($net_pattern)?\\s*\\)" $pins] {
      set rest [string map [list $whole ""] $rest]
      set net [net_name $net]
      if {$net eq "" || $kind eq "other"} {
        continue
      }
      switch -- $kind,$pin {
        scan,SI - buffer,A - inverter,A {
          lappend loads($net) [list $inst $pin]
        }
        scan,QN - buffer,Y - inverter,Y {
          set output_net($inst) $net
        }
      }
    }
    if {[string trim [string map {, ""} $rest]] ne ""} {
      cannot_run "pins of $inst not understood: [string range [string trim $rest] 0 80]"
    }
    continue
  }
  cannot_run "statement not understood: [string range $statement 0 120]"
}

if {$modules != 1 || $module_ends != 1} {
  cannot_run "$netlist_file holds $modules modules and $module_ends ends, not one flat top"
}
if {$instances == 0} {
  cannot_run "$netlist_file holds no cells"
}
foreach port {scan_in scan_out} {
  if {![dict exists $port_width $port]} {
    cannot_run "$netlist_file has no $port bus"
  }
}

# ==============================================================================
# Chains
# ==============================================================================

# Nets joined by assigns
proc net_group {net} {
  global alias_of
  set group [list $net]
  set queue [list $net]
  while {[llength $queue] > 0} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {![dict exists $alias_of $current]} {
      continue
    }
    foreach other [dict get $alias_of $current] {
      if {$other ni $group} {
        lappend group $other
        lappend queue $other
      }
    }
  }
  return $group
}

# Scan inputs and scan output ports reached from a net through buffers and
# inverters, each with the parity of the inverters on its way
proc reached {net} {
  global loads output_net inst_kind outputs
  set flops {}
  set ports {}
  set queue [list [list $net 0]]
  set seen {}
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] current parity
    set queue [lrange $queue 1 end]
    foreach member [net_group $current] {
      if {[dict exists $seen $member]} {
        continue
      }
      dict set seen $member 1
      if {[dict exists $outputs $member] && [string match {scan_out\[*\]} $member]} {
        lappend ports [list $member $parity]
      }
      if {![info exists loads($member)]} {
        continue
      }
      foreach load $loads($member) {
        lassign $load inst pin
        switch -- $inst_kind($inst) {
          scan {
            lappend flops [list $inst $parity]
          }
          buffer - inverter {
            if {![info exists output_net($inst)]} {
              continue
            }
            set step [expr {$inst_kind($inst) eq "inverter"}]
            lappend queue [list $output_net($inst) [expr {$parity ^ $step}]]
          }
        }
      }
    }
  }
  return [list $flops $ports]
}

set chain_domain {}
foreach {domain range} $scan_domains {
  lassign $range first last
  for {set chain $first} {$chain <= $last} {incr chain} {
    dict set chain_domain $chain $domain
  }
}
set chains [dict get $port_width scan_in]
if {[dict get $port_width scan_out] != $chains} {
  cannot_run "scan_in has $chains bits and scan_out [dict get $port_width scan_out]"
}
if {[dict size $chain_domain] != $chains} {
  cannot_run "flow/settings.tcl gives [dict size $chain_domain] chains, the netlist $chains"
}
for {set chain 0} {$chain < $chains} {incr chain} {
  if {![dict exists $chain_domain $chain]} {
    cannot_run "flow/settings.tcl gives chain $chain no clock domain"
  }
}

set broken 0
set chained {}
set results {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set net        "scan_in\[$chain\]"
  set length     0
  set inversions 0
  set fault      ""
  set first      ""
  set last       ""
  while {1} {
    lassign [reached $net] flops ports
    if {[llength $flops] == 1 && [llength $ports] == 0} {
      lassign [lindex $flops 0] flop parity
      if {[dict exists $chained $flop]} {
        set fault "runs into $flop of chain [dict get $chained $flop] again"
        break
      }
      if {$parity && $fault eq ""} {
        set fault "the link into $flop inverts"
      }
      if {![info exists output_net($flop)]} {
        set fault "$flop drives nothing from QN"
        break
      }
      dict set chained $flop $chain
      if {$first eq ""} {
        set first $flop
      }
      set last $flop
      incr length
      set inversions [expr {$inversions + 1 + $parity}]
      set net $output_net($flop)
      continue
    }
    set where [expr {$last eq "" ? "scan_in\[$chain\]" : $last}]
    if {[llength $flops] > 1 || ([llength $flops] == 1 && [llength $ports] > 0)} {
      set names {}
      foreach item [concat $flops $ports] {
        lappend names [lindex $item 0]
      }
      set fault "forks after $where into [join [lrange $names 0 3] {, }]"
      break
    }
    if {[llength $ports] == 0} {
      set fault "ends after $where, $length flops, at no scan output"
      break
    }
    if {[llength $ports] > 1} {
      set names {}
      foreach item $ports {
        lappend names [lindex $item 0]
      }
      set fault "reaches [join $names {, }]"
      break
    }
    lassign [lindex $ports 0] port parity
    set inversions [expr {$inversions + $parity}]
    if {$port ne "scan_out\[$chain\]"} {
      set fault "ends at $port after $length flops"
    } elseif {$parity && $fault eq ""} {
      set fault "the link into $port inverts"
    }
    break
  }
  if {$length == 0 && $fault eq ""} {
    set fault "holds no flop"
  }
  if {$fault ne ""} {
    incr broken
  }
  lappend results [list $chain [dict get $chain_domain $chain] $length [expr {$inversions % 2}] $first $last $fault]
}

# ==============================================================================
# Package and report
# ==============================================================================

# A broken chain keeps the length it traced up to the break, so the
# testbench still reports what it sees there.
set clock_index {clk_core 0 rclk_a 1 rclk_b 2}
set lengths     {}
set complements {}
set clocks      {}
set faults      {}
set names       {}
foreach result $results {
  lassign $result chain domain length complement first last fault
  if {![dict exists $clock_index $domain]} {
    cannot_run "chain $chain is on $domain, which the testbench does not drive"
  }
  lappend lengths     $length
  lappend complements [expr {$complement ? "1'b1" : "1'b0"}]
  lappend clocks      [dict get $clock_index $domain]
  lappend faults      "\"[string map {\\ \\\\ \" \\\"} $fault]\""
  lappend names       "\"$domain\""
}

set handle [open $package_file w]
puts $handle "// Generated by scripts/scan_trace.tcl from $netlist_file"
puts $handle "package scan_flush_chains;"
puts $handle "  localparam int    CHAINS = $chains;"
puts $handle "  localparam int    LENGTH     \[CHAINS\] = '{[join $lengths {, }]};"
puts $handle "  localparam bit    COMPLEMENT \[CHAINS\] = '{[join $complements {, }]};"
puts $handle "  localparam int    CLOCK      \[CHAINS\] = '{[join $clocks {, }]};"
puts $handle "  localparam string DOMAIN     \[CHAINS\] = '{[join $names {, }]};"
puts $handle "  localparam string FAULT      \[CHAINS\] = '{[join $faults {, }]};"
puts $handle "endpackage"
close $handle

set handle [open $report_file w]
foreach result $results {
  lassign $result chain domain length complement first last fault
  set polarity [expr {$complement ? "complement" : "same"}]
  set line [format "chain %2d  %-8s  %5d flops  %-10s  first %s  last %s" $chain $domain $length $polarity $first $last]
  if {$fault ne ""} {
    append line "  FAULT: $fault"
  }
  puts $handle $line
}
close $handle

puts "scan_trace: $chains chains, [dict size $chained] flops, $broken broken"
exit [expr {$broken > 0 ? 1 : 0}]
