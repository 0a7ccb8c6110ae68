// ----------------------------------------------------------------------------
// fakeregfile_64x64.v  Behavioural model of the two-clock register file
// ----------------------------------------------------------------------------

// Writes act on the rising wclk edge, bit by bit under wmask_in. Reads act on
// the rising rclk edge and the data stays registered until the next read. A
// word that was never written reads as X, and a read of the word written on
// the same instant returns either value.
module fakeregfile_64x64 (
  output reg [63:0] rdata_out,
  input      [63:0] wdata_in,
  input      [5:0]  raddr_in,
  input      [5:0]  waddr_in,
  input      [63:0] wmask_in,
  input             wen_in,
  input             ren_in,
  input             wclk,
  input             rclk
);

  reg [63:0] mem [0:63];

  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end
  end

endmodule
