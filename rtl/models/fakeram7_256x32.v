// ----------------------------------------------------------------------------
// fakeram7_256x32.v  Behavioural model of the 256x32 SRAM macro
// ----------------------------------------------------------------------------

// Reads and writes act on the rising clock edge with ce_in high. Read data
// stays registered until the next read, also across writes. A word that was
// never written reads as X.
module fakeram7_256x32 (
  output reg [31:0] rd_out,
  input      [31:0] wd_in,
  input      [7:0]  addr_in,
  input             we_in,
  input             ce_in,
  input             clk
);

  reg [31:0] mem [0:255];

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end else begin
        rd_out <= mem[addr_in];
      end
    end
  end

endmodule
