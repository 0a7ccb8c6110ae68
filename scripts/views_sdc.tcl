# ------------------------------------------------------------------------------
# views_sdc.tcl  Hand-off constraints of one mode, as applied
# ------------------------------------------------------------------------------

source flow/settings.tcl
source flow/lib/common.tcl
source flow/lib/clock.tcl
source scripts/views_parasitics.tcl

set_thread_count $thread_count
set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build/views"}]
set mode      [expr {[info exists ::env(VIEWS_MODE)] ? $::env(VIEWS_MODE) : "func"}]
set sdc_files {func lathe_ras.sdc shift lathe_ras_shift.sdc}
if {![dict exists $sdc_files $mode]} {
  fail "VIEWS_MODE must be func or shift"
}

# ==============================================================================
# Design
# ==============================================================================

# The port budgets name the register nearest the mean clock arrival as their
# reference pin. It is chosen at SS with the extracted wires, the corner at
# which setup is signed off.
read_kit 0
read_corners {SS}
read_db $build_dir/6_final.odb
rename_port_shadows
read_spef $views_dir/lathe_ras.spef
check_annotation

set ::clock_tree_built 1
read_constraints constraints/$mode.sdc
set_propagated_clock [all_clocks]

# ==============================================================================
# Constraints
# ==============================================================================

set sdc_file $views_dir/[dict get $sdc_files $mode]
write_sdc $sdc_file
puts "wrote $sdc_file"
