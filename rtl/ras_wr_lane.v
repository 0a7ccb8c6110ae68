// ----------------------------------------------------------------------------
// ras_wr_lane.v  Write lane launch flops and forwarded clock
// ----------------------------------------------------------------------------

module ras_wr_lane (
  input          clk,
  input          rst_n,
  input          in_valid,
  input  [319:0] in_data,
  output [319:0] phy_wr_data,
  output         phy_wr_valid,
  output         wclk
);

  // Launch flops
  // They run on the free clock with a hold multiplexer, so the launch clock
  // and wclk share every buffer up to the inverter.
  reg [319:0] launch_data_q;
  reg         launch_valid_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      launch_data_q  <= 320'd0;
      launch_valid_q <= 1'b0;
    end else begin
      launch_valid_q <= in_valid;
      if (in_valid) begin
        launch_data_q <= in_data;
      end
    end
  end

  assign phy_wr_data  = launch_data_q;
  assign phy_wr_valid = launch_valid_q;

  // Forwarded write clock
  ras_clock_inv u_wclk_inv (
    .clk_in  (clk),
    .clk_out (wclk)
  );

endmodule
