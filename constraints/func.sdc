# ------------------------------------------------------------------------------
# func.sdc  Functional mode constraints
# ------------------------------------------------------------------------------

set sdc_dir [file dirname [info script]]

# ==============================================================================
# Clocks
# ==============================================================================

create_clock -name clk_core -period 1000 [get_ports clk_core]
create_clock -name rclk_a   -period 1000 [get_ports rclk_a]
create_clock -name rclk_b   -period 1000 [get_ports rclk_b]

set cfg_mux_out [get_pins -of_objects [get_cells u_clk_rst/u_cfg_mux/u_mux] \
                     -filter "direction == output"]

# clk_cfg is defined on the clock mux after the divider flop, since a clock
# on the divider's own output stops the clock tree builder.
create_generated_clock -name clk_cfg -source [get_ports clk_core] -divide_by 2 $cfg_mux_out

# wclk_x leaves through the clock inverter on the launch flops' clock, so
# both forwarded clocks are clk_core inverted at their output ports.
create_generated_clock -name wclk_a -source [get_ports clk_core] -divide_by 1 -invert [get_ports wclk_a]
create_generated_clock -name wclk_b -source [get_ports clk_core] -divide_by 1 -invert [get_ports wclk_b]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ==============================================================================
# Mode
# ==============================================================================

# test_mode is tied low in functional operation. It selects the divider on
# the clock mux and leaves the reset synchronizers in use.
set_case_analysis 0 [get_ports test_mode]

# The clk_core leg of the clock mux carries only the shift-mode clock. Its
# select is held low here, yet the timer still takes div_q on the same cell
# for a data pin beside a live clock, so that leg's arc is cut in this mode.
set_disable_timing -from B1 -to Y [get_cells u_clk_rst/u_cfg_mux/u_mux]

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
set cfg  [at_mean_arrival clk_cfg]

# ==============================================================================
# clk_core: mesh, scheduler, phase_sync
# ==============================================================================

set_input_delay  {*}$core -min 0   [concat $mesh_inputs [get_ports phase_sync]]
set_input_delay  {*}$core -max 550 $mesh_inputs
set_input_delay  {*}$core -max 500 [get_ports phase_sync]
set_output_delay {*}$core -min 0   $mesh_outputs
set_output_delay {*}$core -max 550 $mesh_outputs

set_input_delay  {*}$core -min 0   $sch_inputs
set_input_delay  {*}$core -max 400 $sch_inputs
set_output_delay {*}$core -min 0   $sch_outputs
set_output_delay {*}$core -max 400 $sch_outputs

# ==============================================================================
# clk_cfg: AXI4-Lite and irq
# ==============================================================================

set_input_delay  {*}$cfg -min 0    $axi_inputs
set_input_delay  {*}$cfg -max 1000 $axi_inputs
set_output_delay {*}$cfg -min 0    $axi_outputs
set_output_delay {*}$cfg -max 1000 $axi_outputs

# ==============================================================================
# rclk_a, rclk_b: read lanes
# ==============================================================================

set_input_delay -clock rclk_a -min 150 $phy_a_read
set_input_delay -clock rclk_a -max 450 $phy_a_read
set_input_delay -clock rclk_b -min 150 $phy_b_read
set_input_delay -clock rclk_b -max 450 $phy_b_read

# The Gray write pointers and the rclk side's reset release cross from a
# lane's rclk into clk_core, each into the first flop of its synchronizer.
# The bound keeps every pointer bit within one rclk period, so a sample is
# either the old or the new count. The release is launched a period after
# the pointer's step to 0, so under the same bound it is never seen first.
set crossing_a [get_pins {u_rd_lane_a/g_write_ptr_sync*/stage1_q*/D u_rd_lane_a/u_rclk_ready_sync/stage1_q*/D}]
set crossing_b [get_pins {u_rd_lane_b/g_write_ptr_sync*/stage1_q*/D u_rd_lane_b/u_rclk_ready_sync/stage1_q*/D}]

# Crossings of lane a: bounded, no hold relation between the clocks
set_max_delay 800 -ignore_clock_latency -from [get_clocks rclk_a] -to $crossing_a
set_false_path -hold                    -from [get_clocks rclk_a] -to $crossing_a ;# asynchronous clocks

# Crossings of lane b: bounded, no hold relation between the clocks
set_max_delay 800 -ignore_clock_latency -from [get_clocks rclk_b] -to $crossing_b
set_false_path -hold                    -from [get_clocks rclk_b] -to $crossing_b ;# asynchronous clocks

# ==============================================================================
# wclk_a, wclk_b: write lanes
# ==============================================================================

# Data launched on a clk_core rising edge (a wclk falling edge) must be valid
# from 200 ps before to 150 ps after the next wclk rising edge. The default
# relations already check that edge for setup and the one before for hold,
# so no multicycle is set.
set_output_delay -clock wclk_a -min -150 $phy_a_write
set_output_delay -clock wclk_a -max 200  $phy_a_write
set_output_delay -clock wclk_b -min -150 $phy_b_write
set_output_delay -clock wclk_b -max 200  $phy_b_write

# Each forwarded clock port is the source of its own generated clock, and
# the PHY sees it only through the write bits, which are timed against it
# at the pin. The port itself is bounded to one period after the clk_core
# edge at the clk_core pin, not to the register mean, which the PHY never
# sees: the wclk inverter hangs on a launch leaf that may arrive before it.
set_output_delay -clock clk_core -min 0 [get_ports {wclk_a wclk_b}]
set_output_delay -clock clk_core -max 0 [get_ports {wclk_a wclk_b}]

# ==============================================================================
# Resets and test inputs
# ==============================================================================

set_input_delay {*}$core -min 0 [get_ports {rst_n scan_en}]
set_input_delay {*}$core -max 0 [get_ports {rst_n scan_en}]

# rst_n is asserted asynchronously and only clears the reset synchronizers.
# Its release is bounded to one clk_core period and has no hold relation.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold                     -from [get_ports rst_n] ;# asynchronous reset

# axi_aresetn only clears the AXI4-Lite reset synchronizer. Its bound is one
# clk_cfg period, of which the port budget takes half, and it has no hold
# relation.
set_max_delay 2000 -ignore_clock_latency -from [get_ports axi_aresetn]
set_false_path -hold                     -from [get_ports axi_aresetn] ;# asynchronous reset

# scan_en is held low in functional operation and changes only while the
# clocks are stopped. It is bounded instead of held by case analysis, so the
# scan paths and the enable's tree are repaired with the functional ones,
# and it has no hold relation.
set_max_delay 1000 -ignore_clock_latency -from [get_ports scan_en]
set_false_path -hold                     -from [get_ports scan_en] ;# static in this mode

set_input_delay  {*}$core           -min 0   $scan_core_in
set_input_delay  {*}$core           -max 500 $scan_core_in
set_output_delay {*}$core           -min 0   $scan_core_out
set_output_delay {*}$core           -max 500 $scan_core_out
set lane_a [at_mean_arrival rclk_a]
set lane_b [at_mean_arrival rclk_b]

set_input_delay  {*}$lane_a         -min 0   $scan_a_in
set_input_delay  {*}$lane_a         -max 500 $scan_a_in
set_output_delay {*}$lane_a         -min 0   $scan_a_out
set_output_delay {*}$lane_a         -max 500 $scan_a_out
set_input_delay  {*}$lane_b         -min 0   $scan_b_in
set_input_delay  {*}$lane_b         -max 500 $scan_b_in
set_output_delay {*}$lane_b         -min 0   $scan_b_out
set_output_delay {*}$lane_b         -max 500 $scan_b_out
