# ------------------------------------------------------------------------------
# clock_arrivals.tcl  Lane insertion, tree levels and clock means
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] session.tcl]

set corner [string tolower [lindex $session_corners 0]]
set out [open $::env(AUDIT_OUT) w]

# The flow's edge_arrival runs its report inside a proc, where this
# timer's with_output_to_variable sees no local variables, so the query
# goes through globals here.
proc late_arrival {pin clock} {
  set ::query_pin $pin
  set ::query_scene $::corner
  with_output_to_variable text {
    report_arrival -scene $::query_scene -digits 3 $::query_pin
  }
  foreach line [split $text "\n"] {
    if {[string first "($clock ^) " $line] == 0 && [regexp { r (\S+):(\S+)} $line -> early late]} {
      return $late
    }
  }
  return ""
}

# Capture flops of each lane, and the input of each tree cell
foreach lane {a b} {
  set clock rclk_$lane
  set values {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[string match u_rd_lane_$lane/capture_* [get_full_name [$pin instance]]]} {
      set late [late_arrival $pin $clock]
      if {$late ne ""} {
        lappend values [list $late [get_full_name $pin]]
      }
    }
  }
  set values [lsort -real -index 0 $values]
  puts $out [format "%s %s capture flops %d: earliest %.1f latest %.1f (%s)" $corner $clock [llength $values] \
    [lindex $values 0 0] [lindex $values end 0] [lindex $values end 1]]
  foreach cell [get_cells -quiet "clkbuf_*_$clock macro_clock_buffer_*"] {
    set input  [get_pins -quiet [get_full_name $cell]/A]
    set output [get_pins -quiet [get_full_name $cell]/Y]
    if {$input eq "" || $output eq ""} {
      continue
    }
    set a [late_arrival $input $clock]
    set y [late_arrival $output $clock]
    if {$a eq "" || $y eq ""} {
      continue
    }
    puts $out [format "%s %s cell %-28s %-22s in %6.1f out %6.1f slew %5.1f" $corner $clock [get_full_name $cell] \
      [get_property $cell ref_name] $a $y [get_property $input slew_max]]
  }
  foreach pin [get_pins -quiet -of_objects [get_cells -quiet u_rd_lane_$lane/u_fifo_ram_*/u_macro] -filter "name == wclk"] {
    puts $out [format "%s %s macro %s %.1f" $corner $clock [get_full_name $pin] [late_arrival $pin $clock]]
  }
}

# Register means, as the port budgets take them
foreach clock {clk_core clk_cfg rclk_a rclk_b} {
  puts $out [format "%s mean %s %.1f" $corner $clock [mean_clock_arrival $clock $corner]]
}
report_clock_latency -scenes $corner -digits 1 > $::env(AUDIT_OUT).latency
close $out
