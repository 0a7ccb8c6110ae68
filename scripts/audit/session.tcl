# ------------------------------------------------------------------------------
# session.tcl  Layout DEF, both modes and extracted parasitics
# ------------------------------------------------------------------------------

# The project's settings and procedures are read from its checkout; its
# stage scripts are not run.
set source_dir $::env(AUDIT_SOURCE)
set ::env(PLATFORM_DIR)  $::env(FLOW_HOME)/platforms/asap7
set ::env(PNR_FUNC_SDC)  $source_dir/constraints/func.sdc
set ::env(PNR_SHIFT_SDC) $source_dir/constraints/shift.sdc
set ::env(PNR_THREADS)   [expr {[info exists ::env(AUDIT_THREADS)] ? $::env(AUDIT_THREADS) : 4}]

source $source_dir/flow/settings.tcl
source $source_dir/flow/lib/common.tcl
source $source_dir/flow/lib/clock.tcl

set_thread_count [expr {[info exists ::env(AUDIT_THREADS)] ? $::env(AUDIT_THREADS) : 4}]
set session_corners [expr {[info exists ::env(AUDIT_CORNERS)] ? $::env(AUDIT_CORNERS) : "SS FF"}]

read_kit 0
read_corners $session_corners
read_def $::env(AUDIT_DEF)

# One mode a session: this timer takes a mode only once a scene names it,
# so each mode gets the default scenes of its own session.
set session_mode [expr {[info exists ::env(AUDIT_MODE)] ? $::env(AUDIT_MODE) : "func"}]
set ::clock_tree_built 1
# read_sdc is called at the top level: the flow's wrapper evaluates it
# where this timer finds no clocks afterwards.
read_sdc [expr {$session_mode eq "shift" ? $shift_sdc : $func_sdc}]
if {[llength [all_clocks]] == 0} {
  fail "constraints gave no clock"
}
set_propagated_clock [all_clocks]
source $rc_file
set_wire_rc -clock -layer M5

if {[info exists ::env(AUDIT_SPEF)] && $::env(AUDIT_SPEF) ne ""} {
  read_spef $::env(AUDIT_SPEF)
  with_output_to_variable annotation { report_parasitic_annotation }
  puts $annotation
} else {
  estimate_parasitics -placement
}
