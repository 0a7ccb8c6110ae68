# ------------------------------------------------------------------------------
# bulk_paths.tcl  Hold paths at FF and setup ends at SS, every endpoint
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] session.tcl]

set prefix $::env(AUDIT_OUT)
set started [clock seconds]

# Worst hold path of every endpoint under 150 ps of slack, full clock paths
report_checks -path_delay min -scenes ff -format full_clock -fields {input_pin} -digits 2 \
  -group_path_count 200000 -endpoint_path_count 1 -slack_max 150 > ${prefix}_hold_ff.rpt
puts "hold paths written, [expr {[clock seconds] - $started}] s"

if {$session_mode eq "func"} {
  report_checks -path_delay max -scenes ss -format end -digits 2 \
    -group_path_count 200000 -endpoint_path_count 1 -slack_max 100000 > ${prefix}_setup_ss.rpt
  puts "setup ends written, [expr {[clock seconds] - $started}] s"
}
