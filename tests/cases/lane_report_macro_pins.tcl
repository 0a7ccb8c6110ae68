# ------------------------------------------------------------------------------
# lane_report_macro_pins.tcl  Macro clock pins under names never used
# ------------------------------------------------------------------------------

# The lane report must fail: no macro has these pins, so clk_core would be
# measured over its registers alone.
set core_macro_pins {
  fakeregfile_64x64/clk_read  "FIFO read clocks"
  fakeram7_64x256/clock       "buffer macros"
  fakeram7_256x32/clock       "count macro"
}
