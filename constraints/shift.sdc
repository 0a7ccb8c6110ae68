# ------------------------------------------------------------------------------
# shift.sdc  Scan shift mode constraints
# ------------------------------------------------------------------------------

set sdc_dir [file dirname [info script]]

# ==============================================================================
# Clocks
# ==============================================================================

# The clock mux passes clk_core to the clk_cfg flops in this mode, so no
# divided clock is defined.
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name rclk_a   -period 10000 [get_ports rclk_a]
create_clock -name rclk_b   -period 10000 [get_ports rclk_b]

create_generated_clock -name wclk_a -source [get_ports clk_core] -divide_by 1 -invert [get_ports wclk_a]
create_generated_clock -name wclk_b -source [get_ports clk_core] -divide_by 1 -invert [get_ports wclk_b]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ==============================================================================
# Mode
# ==============================================================================

# Shift holds test_mode and scan_en high. test_mode bypasses the divider and
# holds every reset inactive, and scan_en selects the scan inputs of the
# flops and opens the clock gates.
set_case_analysis 1 [get_ports test_mode] ;# divider bypass, resets off
set_case_analysis 1 [get_ports scan_en]   ;# scan inputs, clock gates open

# ==============================================================================
# Derates
# ==============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The macros have a typical view only, so their delays get 10%.
foreach macro {fakeram7_64x256 fakeram7_256x32 fakeregfile_64x64} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
}

# ==============================================================================
# Drivers, loads and port groups
# ==============================================================================

source [file join $sdc_dir ports.tcl]
source /opt/signoff/sdc.tcl

set core [at_mean_arrival clk_core]

# ==============================================================================
# Port budgets
# ==============================================================================

# The tester drives and samples every port within 2 ns of the 10 ns period,
# the PHY lanes included, against the mean arrival of the port's clock.
set shift_inputs  [concat $mesh_inputs $sch_inputs $axi_inputs \
                       [get_ports {phase_sync rst_n}] $scan_core_in]
set shift_outputs [concat $mesh_outputs $sch_outputs $axi_outputs $scan_core_out]

set_input_delay  {*}$core      -min 0    $shift_inputs
set_input_delay  {*}$core      -max 2000 $shift_inputs
set_output_delay {*}$core      -min 0    $shift_outputs
set_output_delay {*}$core      -max 2000 $shift_outputs

set lane_a [at_mean_arrival rclk_a]
set lane_b [at_mean_arrival rclk_b]

set_input_delay  {*}$lane_a -min 0    $scan_a_in
set_input_delay  {*}$lane_a -max 2000 $scan_a_in
set_output_delay {*}$lane_a -min 0    $scan_a_out
set_output_delay {*}$lane_a -max 2000 $scan_a_out
set_input_delay  {*}$lane_b -min 0    $scan_b_in
set_input_delay  {*}$lane_b -max 2000 $scan_b_in
set_output_delay {*}$lane_b -min 0    $scan_b_out
set_output_delay {*}$lane_b -max 2000 $scan_b_out

set_input_delay  {*}$lane_a -min 0    $phy_a_read
set_input_delay  {*}$lane_a -max 2000 $phy_a_read
set_input_delay  {*}$lane_b -min 0    $phy_b_read
set_input_delay  {*}$lane_b -max 2000 $phy_b_read

set_output_delay {*}$core   -min 0    [concat $phy_a_write $phy_b_write]
set_output_delay {*}$core   -max 2000 [concat $phy_a_write $phy_b_write]

# The forwarded clock ports carry clk_core itself, bounded within one cycle.
set_output_delay {*}$core      -min 0    [get_ports {wclk_a wclk_b}]
set_output_delay {*}$core      -max 0    [get_ports {wclk_a wclk_b}]

# ==============================================================================
# Resets
# ==============================================================================

# test_mode holds the AXI4-Lite reset synchronizer out of reset, so
# axi_aresetn reaches no register in this mode. It keeps the bound of an
# asynchronous input all the same: one period, and no hold relation.
set_max_delay 10000 -ignore_clock_latency -from [get_ports axi_aresetn]
set_false_path -hold                      -from [get_ports axi_aresetn] ;# asynchronous reset

# ==============================================================================
# Crossings
# ==============================================================================

# The Gray write pointers and the rclk side's reset release cross from a
# lane's rclk into clk_core, each into the first flop of its synchronizer.
# The bound keeps every pointer bit within one functional rclk period, as in
# functional mode, and the release behind the pointer's step to 0.
set crossing_a [get_pins {u_rd_lane_a/g_write_ptr_sync*/stage1_q*/D u_rd_lane_a/u_rclk_ready_sync/stage1_q*/D}]
set crossing_b [get_pins {u_rd_lane_b/g_write_ptr_sync*/stage1_q*/D u_rd_lane_b/u_rclk_ready_sync/stage1_q*/D}]

# Crossings of lane a: bounded, no hold relation between the clocks
set_max_delay 800 -ignore_clock_latency -from [get_clocks rclk_a] -to $crossing_a
set_false_path -hold                    -from [get_clocks rclk_a] -to $crossing_a ;# asynchronous clocks

# Crossings of lane b: bounded, no hold relation between the clocks
set_max_delay 800 -ignore_clock_latency -from [get_clocks rclk_b] -to $crossing_b
set_false_path -hold                    -from [get_clocks rclk_b] -to $crossing_b ;# asynchronous clocks
