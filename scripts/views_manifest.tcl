# ------------------------------------------------------------------------------
# views_manifest.tcl  List of the hand-off views with checksums
# ------------------------------------------------------------------------------

if {[llength $argv] < 2} {
  puts "usage: tclsh scripts/views_manifest.tcl MANIFEST VIEW..."
  exit 2
}
set manifest [lindex $argv 0]

# file                  content
set views {
  lathe_ras.odb         "routed database of the final layout"
  lathe_ras.gds         "layout stream with the cells, macros as empty cells"
  lathe_ras.lef         "abstract: pins on their layers, used layers blocked over the die"
  lathe_ras_ss.lib      "timing model at SS, 0.63 V, 100 C"
  lathe_ras_tt.lib      "timing model at TT, 0.70 V, 25 C"
  lathe_ras_ff.lib      "timing model at FF, 0.77 V, 0 C"
  lathe_ras.v           "routed netlist without tap, filler and decap cells"
  lathe_ras.spef        "extracted parasitics, one extraction for SS, TT and FF"
  lathe_ras.sdc         "functional constraints as applied to the final layout"
  lathe_ras_shift.sdc   "scan shift constraints as applied to the final layout"
  lathe_ras_pins.csv    "pin order: port, direction, edge, layer, centre in um"
  lane_report.rpt       "per-lane clock and write-bit report, extracted, every corner"
  views_check.rpt       "abstract against pin order, lane timing of the models"
}

set rows {}
set faults {}
foreach path [lrange $argv 1 end] {
  set name [file tail $path]
  if {![dict exists $views $name]} {
    lappend faults "$name has no content line"
  } elseif {![file isfile $path] || [file size $path] == 0} {
    lappend faults "$path is missing or empty"
  } else {
    set sha256 [lindex [exec sha256sum $path] 0]
    lappend rows [format "%-20s %12d  %s  %s" $name [file size $path] $sha256 [dict get $views $name]]
  }
}
if {[llength $faults] > 0} {
  puts "views manifest: [join $faults {; }]"
  exit 1
}

set handle [open $manifest w]
puts $handle [format "%-20s %12s  %-64s  %s" file bytes sha256 content]
puts $handle [join $rows \n]
close $handle
puts "wrote $manifest, [llength $rows] views"
