// ----------------------------------------------------------------------------
// fakeram7_64x256.v  Behavioural model of the 64x256 SRAM macro
// ----------------------------------------------------------------------------

// Reads and writes act on the rising clock edge with ce_in high. Read data
// stays registered until the next read, also across writes. A word that was
// never written reads as X.
module fakeram7_64x256 (
  output reg [255:0] rd_out,
  input      [255:0] wd_in,
  input      [5:0]   addr_in,
  input              we_in,
  input              ce_in,
  input              clk
);

  reg [255:0] mem [0:63];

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
