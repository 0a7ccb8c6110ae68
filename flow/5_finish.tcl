# ------------------------------------------------------------------------------
# 5_finish.tcl  Filler cells, final checks, final database and netlist
# ------------------------------------------------------------------------------

source flow/settings.tcl
source flow/lib/common.tcl
source flow/lib/route.tcl

set_thread_count $thread_count
set report_dir $build_dir/reports
file mkdir $report_dir

# ==============================================================================
# Design
# ==============================================================================

read_kit
read_db $build_dir/4_eco.odb

set block [current_block]

# ==============================================================================
# Filler cells
# ==============================================================================

# The routing stage fills the rows before its detailed route; gaps left by
# later edits are filled here.
set filled_before [llength [$block getInsts]]
filler_placement [fill_masters]
global_connect
puts "filler cells added: [expr {[llength [$block getInsts]] - $filled_before}]"

# ==============================================================================
# Final checks
# ==============================================================================

if {[catch {check_placement -verbose -report_file_name $report_dir/5_check_placement.rpt} message]} {
  fail "check_placement: $message"
}
check_macros $macro_halo
check_supplies [list $power_net $ground_net]

set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  fail "$unplaced instances are not placed"
}

set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted] > 0} {
  fail "[llength $unrouted] nets have no wire: [lrange $unrouted 0 4]"
}

set antennas [check_antennas -report_file $report_dir/5_antennas.rpt]
if {$antennas > 0} {
  fail "$antennas antenna violations (see $report_dir/5_antennas.rpt)"
}

# ==============================================================================
# Results
# ==============================================================================

write_stage 6_final

# Netlist without the cells that hold no logic
set fill [fill_masters]
set physical_masters [list $tap_master]
set fillers 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $fill} {
    continue
  }
  incr fillers
  if {$master ni $physical_masters} {
    lappend physical_masters $master
  }
}
write_verilog -remove_cells $physical_masters $build_dir/6_final.v
with_output_to_variable summary {
  puts "decap and filler cells: $fillers"
  puts "antenna violations: $antennas"
  report_design_area
  report_wire_length -summary -detailed_route
}
write_report $report_dir/5_finish_summary.rpt $summary
puts $summary

# ==============================================================================
# Layout stream
# ==============================================================================

# Cells come from the kit's GDS of each Vt; the macros have none and stay
# as empty cells, which the checks take as their LEF pins.
set gds_files {}
foreach vt $vt_list {
  lappend gds_files $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
set stream_args [list --def $build_dir/6_final.def --top $design_name --out $build_dir/6_final.gds \
  --tech $platform_dir/KLayout/asap7.lyt --empty [join $macro_masters ,]]
foreach file [concat $tech_lef $cell_lefs $macro_lefs] {
  lappend stream_args --lef $file
}
foreach file $gds_files {
  lappend stream_args --gds $file
}

set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
if {[catch {exec $python scripts/gds_merge.py {*}$stream_args 2>@1} message]} {
  puts $message
  fail "GDS stream of $build_dir/6_final.def failed"
}
puts $message
