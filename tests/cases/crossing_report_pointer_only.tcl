# ------------------------------------------------------------------------------
# crossing_report_pointer_only.tcl  Crossing sets of the pointers alone
# ------------------------------------------------------------------------------

# The crossing report must fail: both modes' constraints are copied with the
# reset-release synchronizer taken out of each lane's crossing set, as the
# constraints stood before the release crossing was added (the copies sit
# beside a copy of the ports file that they source). The release path
# is then timed by a setup and a hold check between the asynchronous clocks.
foreach case_mode {func shift} {
  set handle [open [dict get $mode_sdc $case_mode]]
  set text [read $handle]
  close $handle
  set cut [regsub -all { u_rd_lane_[ab]/u_rclk_ready_sync/stage1_q\*/D} $text {} text]
  if {$cut != 2} {
    fail "case: $cut release pins taken out of the $case_mode constraints, not 2"
  }
  set folder $build_dir/reports/crossing_case
  file mkdir $folder
  file copy -force [file join [file dirname [dict get $mode_sdc $case_mode]] ports.tcl] $folder
  set copy $folder/$case_mode.sdc
  set handle [open $copy w]
  puts -nonewline $handle $text
  close $handle
  dict set mode_sdc $case_mode $copy
}
