# ------------------------------------------------------------------------------
# synth.tcl  Synthesis of lathe_ras at the slow corner
# ------------------------------------------------------------------------------
#
# gatesyn tools/synth.tcl OUT_DIR SDC RTL_FILES..
# SYNTH_LIBS, SYNTH_LEFS, SYNTH_VT and SYNTH_THREADS come from tools/tools.mk.

set out_dir   [lindex $argv 0]
set sdc_file  [lindex $argv 1]
set rtl_files [lrange $argv 2 end]

set_thread_count $::env(SYNTH_THREADS)

# ==============================================================================
# Libraries
# ==============================================================================

# Standard cells of every Vt, then the macros' views, which are in ns.
read_liberty $::env(SYNTH_LIBS)
read_lef     $::env(SYNTH_LEFS)

# Flops come from the first Vt alone, so that the scan swap in layout finds
# a twin of the same Vt. DFFHQx4 has no scan twin at all. Scan flops and
# clock gates are placed by the layout and the RTL, never inferred. The
# smallest (xp) cells crowd the pin tracks and are left out as in the kit's
# own flow, but for two: OAI22xp5 and AOI22xp5 take the hold multiplexer in
# front of each register with an enable, which the flow's set maps to
# AO32x1. They are 0.087 um2 against 0.117, have the same five pins and
# drive only the flop's D pin, and take the starting utilization of 1.0
# from 57.5% to 55.6% and of 1.1 from 58.0% to 56.1% on the frozen
# outline, with the same register count. Every other xp cell is still
# left out: with all of them (run U2) the standard cells fell to 54.5%,
# below the 55% at which the outline's band ends, and weak cells drove
# fan-outs of up to 13 pins at -557 ps by the estimate.
set flop_vt [lindex $::env(SYNTH_VT) 0]
set other_flops {}
foreach vt [lrange $::env(SYNTH_VT) 1 end] {
    lappend other_flops DFF*_ASAP7_75t_$vt DHL*_ASAP7_75t_$vt DLL*_ASAP7_75t_$vt
}
set_dont_use [concat {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* SDF* ICG*} $other_flops]
unset_dont_use {OAI22xp5_ASAP7* AOI22xp5_ASAP7*}

# ==============================================================================
# Design
# ==============================================================================

set_flatten_separator /
read_rtl -top lathe_ras $rtl_files

# Registers pair by name with the RTL, keep their polarity and are neither
# joined nor dropped when constant, for the register-by-register check.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

link_design
set_dont_touch [get_cells -hierarchical *u_icg]

read_sdc -read_dir /opt/signoff $sdc_file

# The forwarded clocks leave through the same tree as the launch flops'
# clock, which the estimate does not follow, so their source latency is set
# to the estimated tree depth here.
set_clock_latency -source 143 [get_clocks {wclk_a wclk_b}]

# ==============================================================================
# Build
# ==============================================================================

file mkdir $out_dir
synthesize -effort medium -stages $out_dir/stages

# ==============================================================================
# Reports
# ==============================================================================

report_results                       > $out_dir/results.txt
report_estimate                      > $out_dir/estimate.txt
report_cell_usage -flat              > $out_dir/cells.txt
report_checks -path_count 20         > $out_dir/timing.txt
report_check_types -violators        > $out_dir/electrical.txt

# Cell counts by Vt
set counts [dict create total 0 flops 0 L 0 R 0 SL 0 macros 0]
foreach cell [get_cells *] {
    set ref [get_property $cell ref_name]
    dict incr counts total
    if {[regexp {^(DFF|SDF|ASYNC)} $ref]} { dict incr counts flops }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $ref -> vt]} {
        dict incr counts $vt
    } else {
        dict incr counts macros
    }
}
set slvt_share [expr {100.0 * [dict get $counts SL] / [dict get $counts total]}]
set report [open $out_dir/counts.txt w]
dict for {name value} $counts { puts $report [format "%-8s %8d" $name $value] }
puts $report [format "%-8s %8.1f%%" slvt $slvt_share]
puts $report [format "%-8s %8.1f" wns [worst_slack -max]]
close $report

if {$slvt_share > 32.0} {
    error "SLVT cells are [format %.1f $slvt_share]% of all cells, above the 32% limit"
}

# ==============================================================================
# Netlist and hints
# ==============================================================================

write_netlist $out_dir/lathe_ras.v
write_hints   $out_dir/hints
