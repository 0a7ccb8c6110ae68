// ----------------------------------------------------------------------------
// ras_clock_mux.v  Two-input clock multiplexer
// ----------------------------------------------------------------------------

module ras_clock_mux (
  input  clk0,
  input  clk1,
  input  sel,
  output clk_out
);

  wire sel_n;

  // The kit has no multiplexer cell, so an AND-OR cell takes the clocks and
  // an inverter makes the second select. The select is static in every mode.
  INVx2_ASAP7_75t_R u_sel_inv (
    .A (sel),
    .Y (sel_n)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (clk0),
    .A2 (sel_n),
    .B1 (clk1),
    .B2 (sel),
    .Y  (clk_out)
  );

endmodule
