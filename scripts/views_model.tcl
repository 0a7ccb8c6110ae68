# ------------------------------------------------------------------------------
# views_model.tcl  Liberty timing model of one corner
# ------------------------------------------------------------------------------

source flow/settings.tcl
source flow/lib/common.tcl
source flow/lib/clock.tcl
source scripts/views_parasitics.tcl

set_thread_count $thread_count
set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build/views"}]
if {![info exists ::env(VIEWS_CORNER)] || [string toupper $::env(VIEWS_CORNER)] ni {SS TT FF}} {
  fail "VIEWS_CORNER must be SS, TT or FF"
}
set corner [string tolower $::env(VIEWS_CORNER)]

# ==============================================================================
# Constraints without drivers
# ==============================================================================

# The model counts a clock port's driving cell into every arc, and the top
# adds its own driver again, so the functional constraints are read from a
# copy without the set_driving_cell lines.
set sdc_dir $views_dir/work/$corner
file mkdir $sdc_dir
set dropped 0
foreach file {func.sdc ports.tcl} {
  set handle [open constraints/$file r]
  set lines [split [read $handle] "\n"]
  close $handle
  set kept {}
  foreach line $lines {
    if {[regexp {^\s*set_driving_cell\M} $line]} {
      incr dropped
    } else {
      lappend kept $line
    }
  }
  set handle [open $sdc_dir/$file w]
  puts -nonewline $handle [join $kept "\n"]
  close $handle
}
puts "set_driving_cell lines left out: $dropped"

# ==============================================================================
# Design
# ==============================================================================

# One corner a session, because a generated clock's latency mixes the
# corners loaded together and the fast model would get the slow
# clock-to-output.
read_kit 0
read_corners [list [string toupper $corner]]
read_db $build_dir/6_final.odb
rename_port_shadows

# The one extraction serves every corner.
set spef_file $views_dir/lathe_ras.spef
if {![file readable $spef_file]} {
  fail "parasitics $spef_file not found"
}
read_spef $spef_file
check_annotation

# The port budgets are taken from the mean clock arrival with the extracted
# wires, so the parasitics are read before the constraints.
set ::clock_tree_built 1
read_constraints $sdc_dir/func.sdc
set_propagated_clock [all_clocks]

# ==============================================================================
# Model
# ==============================================================================

write_timing_model -scene $corner -library_name lathe_ras_$corner -cell_name $design_name \
  $views_dir/lathe_ras_$corner.lib
puts "wrote $views_dir/lathe_ras_$corner.lib"
