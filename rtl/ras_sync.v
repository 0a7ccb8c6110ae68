// ----------------------------------------------------------------------------
// ras_sync.v  Two-flop synchronizer, optional asynchronous clear
// ----------------------------------------------------------------------------

module ras_sync #(
  parameter RESET = 0
) (
  input  clk,
  input  clear_n,
  input  d,
  output q
);

  reg stage1_q;
  reg stage2_q;

  // RESET = 1 is a reset synchronizer (d tied high). Its flops clear
  // asynchronously, so they map to a non-scan cell and stay off the chains.
  generate
    if (RESET != 0) begin : g_clear
      always @(posedge clk or negedge clear_n) begin
        if (!clear_n) begin
          stage1_q <= 1'b0;
          stage2_q <= 1'b0;
        end else begin
          stage1_q <= d;
          stage2_q <= stage1_q;
        end
      end
    end else begin : g_plain
      always @(posedge clk) begin
        stage1_q <= d;
        stage2_q <= stage1_q;
      end
    end
  endgenerate

  assign q = stage2_q;

endmodule
