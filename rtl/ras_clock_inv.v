// ----------------------------------------------------------------------------
// ras_clock_inv.v  Clock inverter cell
// ----------------------------------------------------------------------------

module ras_clock_inv (
  input  clk_in,
  output clk_out
);

  INVx4_ASAP7_75t_R u_inv (
    .A (clk_in),
    .Y (clk_out)
  );

endmodule
