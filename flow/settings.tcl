# ------------------------------------------------------------------------------
# settings.tcl  Layout flow settings by stage
# ------------------------------------------------------------------------------

# ==============================================================================
# Design and files
# ==============================================================================

set design_name   lathe_ras
set build_dir     [expr {[info exists ::env(PNR_BUILD_DIR)] ? $::env(PNR_BUILD_DIR) : "build/pnr"}]
set netlist_file  [expr {[info exists ::env(PNR_NETLIST)]   ? $::env(PNR_NETLIST)   : "build/synth/lathe_ras.v"}]
set func_sdc      [expr {[info exists ::env(PNR_FUNC_SDC)]  ? $::env(PNR_FUNC_SDC)  : "constraints/func.sdc"}]
set shift_sdc     [expr {[info exists ::env(PNR_SHIFT_SDC)] ? $::env(PNR_SHIFT_SDC) : "constraints/shift.sdc"}]
set thread_count  [expr {[info exists ::env(PNR_THREADS)]   ? $::env(PNR_THREADS)   : 4}]

# ==============================================================================
# Kit
# ==============================================================================

set platform_dir  [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set lib_dir       $platform_dir/lib/NLDM
set tech_lef      $platform_dir/lef/asap7_tech_1x_201209.lef
set tracks_file   $platform_dir/openRoad/make_tracks.tcl
set rc_file       $platform_dir/setRC.tcl

set vt_list       {R L SL}
set cell_lefs     {}
foreach vt $vt_list {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

set macro_masters {fakeram7_64x256 fakeram7_256x32 fakeregfile_64x64}
set macro_lefs    {}
set macro_libs    {}
foreach master $macro_masters {
  lappend macro_lefs $platform_dir/lef/$master.lef
  lappend macro_libs $lib_dir/$master.lib
}

# slow corner, SS 0.63 V 100 C
set slow_libs {}
foreach vt $vt_list {
  set tag [dict get {R RVT L LVT SL SLVT} $vt]
  lappend slow_libs \
    $lib_dir/asap7sc7p5t_AO_${tag}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${tag}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${tag}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${tag}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${tag}_SS_nldm_220123.lib
}

set site_name     asap7sc7p5t
set row_height    0.270
set site_width    0.054
set tap_master    TAPCELL_ASAP7_75t_R
set tap_distance  25.0

# ==============================================================================
# Floorplan
# ==============================================================================

set target_utilization  0.56
set aspect_ratio        1.5
set core_margin         1.62

# Outline frozen with the RTL, as the starting utilization and the aspect
# gave it for the frozen netlist. It holds while a later RTL change keeps
# the utilization within the band, in points.
set frozen_rows         557
set frozen_sites        4171
set utilization_band    1.0

# Band of capture and launch flops along the south pins, and the register
# band along the north pins, in rows
set flop_band_rows      16
set north_band_rows     12

# Keep-out around every macro, and the margin of rows cut around it
set macro_halo          2.0

# Pins: vertical layer on north and south, horizontal on east and west. The
# scheduler and AXI4-Lite pins stand in front of the buffer macros, whose
# obstructions end at M4, on the next horizontal layer above them.
set pin_layer_vertical     M5
set pin_layer_horizontal   M4
set pin_layer_over_macros  M6
set pin_track_step         3
set pin_depth              0.240

# Scan replacement: each plain flop becomes its SDFH twin
set scan_twins {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
}

# ==============================================================================
# Power grid
# ==============================================================================

set power_net   VDD
set ground_net  VSS

# layer  width  spacing  pitch  offset
set grid_straps {
  M5  0.120  0.072   5.400  0.300
  M6  0.288  0.096   5.400  0.513
  M7  0.544  0.096  21.600  2.000
  M8  1.600  1.000  10.800  4.000
  M9  1.600  1.000  21.600  4.000
}

# Straps over each FIFO macro and its halo. A FIFO macro draws about 11 mA
# through its M4 bars, and the core straps alone left it 39 mV below the
# supply, most of it along the M6 straps to the next M7 strap.
set fifo_grid_cells  fakeregfile_64x64
set fifo_grid_straps {
  M5  0.120  0.072   2.160  0.300
  M6  0.288  0.096   2.700  0.500
  M7  0.544  0.096   5.400  1.000
}

# The kit's via rules need wider cut pitches above M6 than pdngen picks.
set grid_cut_pitch {
  {M6 M7}  {0.078 0.078}
  {M8 M9}  {0.114 0.114}
}

# M8 and M9 carry no resistance in the kit's defaults; values from the
# extraction rules
set upper_layer_rc {
  M8  8.4e-3
  M9  8.9e-3
}

# ==============================================================================
# Placement
# ==============================================================================

set dont_use_cells    {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* ICG* DFF* SDFL*}

set signal_layers     M2-M7
set clock_layers      M4-M7
set place_density     0.66
set place_seed        1

# Global routing keeps no tracks back for the detailed router, which closes
# at the pin edges of the macros where any share from 0.05 up overflows. The
# trial route after placement takes the same share as the routing stage, so
# that it predicts that stage.
set route_adjustment  0.0

# Placement swells cells where the estimated routes pass this share of the
# capacity, below the default of 1.0, because the read multiplexers of the
# context table overflow the vertical layers at the default.
set route_target      0.85

# Repair after the tree and after global routing works toward this setup
# slack, in ps, and hold repair keeps it. Repair to zero alone left the
# worst path 16 ps of slack at the clock tree stage.
set setup_margin      40

# Hold repair on the extracted routed layout works toward the first margin
# and may spend setup slack down to the second, in ps. Hold repair before
# the detailed route keeps the whole setup margin: allowed down to 20 ps
# there, it took the worst setup slack at global route from 56 to 8 ps.
set eco_hold_margin   12
set eco_setup_margin  20
set eco_slew_margin   15

# scan chains by clock domain: chains given to each domain's flops
set scan_domains {
  clk_core {0 15}
  rclk_a   {16 17}
  rclk_b   {18 19}
}
set scan_enable_port   scan_en
set scan_buffer        BUFx4_ASAP7_75t_R
set scan_enable_fanout 16
