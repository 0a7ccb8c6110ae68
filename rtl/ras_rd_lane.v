// ----------------------------------------------------------------------------
// ras_rd_lane.v  Read lane capture and two-clock FIFO
// ----------------------------------------------------------------------------

module ras_rd_lane (
  input          rclk,
  input  [319:0] phy_rd_data,
  input          phy_rd_valid,
  input          rst_async_n,
  input          clk,
  input          rst_n,
  input          test_mode,
  input          scan_en,
  input          run,
  output         out_valid,
  output         out_second,
  output [319:0] out_data
);

  function [6:0] gray_to_binary;
    input [6:0] gray;
    integer k;
    begin
      gray_to_binary[6] = gray[6];
      for (k = 5; k >= 0; k = k - 1) begin
        gray_to_binary[k] = gray_to_binary[k + 1] ^ gray[k];
      end
    end
  endfunction

  // ==========================================================================
  // rclk side
  // ==========================================================================

  // Capture flops
  reg [319:0] capture_data_q;
  reg         capture_valid_q;

  always @(posedge rclk) begin
    capture_data_q  <= phy_rd_data;
    capture_valid_q <= phy_rd_valid;
  end

  // rclk reset
  wire rclk_sync_q;
  wire rclk_rst_n;

  ras_sync #(
    .RESET (1)
  ) u_rclk_rst_sync (
    .clk     (rclk),
    .clear_n (rst_async_n),
    .d       (1'b1),
    .q       (rclk_sync_q)
  );

  assign rclk_rst_n = rclk_sync_q | test_mode;

  // Writes resume only after a beat without valid. A line is two adjacent
  // valid beats, so the first half written after reset starts a line.
  reg write_armed_q;

  always @(posedge rclk) begin
    if (!rclk_rst_n) begin
      write_armed_q <= 1'b0;
    end else if (!capture_valid_q) begin
      write_armed_q <= 1'b1;
    end
  end

  // Write pointer
  reg  [6:0] write_binary_q;
  reg  [6:0] write_gray_q;
  wire [6:0] write_binary_next;
  wire       write_enable;

  assign write_enable      = capture_valid_q & write_armed_q;
  assign write_binary_next = write_binary_q + 7'd1;

  always @(posedge rclk) begin
    if (!rclk_rst_n) begin
      write_binary_q <= 7'd0;
      write_gray_q   <= 7'd0;
    end else if (write_enable) begin
      write_binary_q <= write_binary_next;
      write_gray_q   <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  // ==========================================================================
  // FIFO macros
  // ==========================================================================

  reg  [6:0] read_binary_q;
  wire       read_enable;

  ras_fifo_ram u_fifo_ram_0 (
    .wclk  (rclk),
    .wen   (write_enable),
    .waddr (write_binary_q[5:0]),
    .wdata (capture_data_q[63:0]),
    .rclk  (clk),
    .ren   (read_enable),
    .raddr (read_binary_q[5:0]),
    .rdata (out_data[63:0])
  );

  ras_fifo_ram u_fifo_ram_1 (
    .wclk  (rclk),
    .wen   (write_enable),
    .waddr (write_binary_q[5:0]),
    .wdata (capture_data_q[127:64]),
    .rclk  (clk),
    .ren   (read_enable),
    .raddr (read_binary_q[5:0]),
    .rdata (out_data[127:64])
  );

  ras_fifo_ram u_fifo_ram_2 (
    .wclk  (rclk),
    .wen   (write_enable),
    .waddr (write_binary_q[5:0]),
    .wdata (capture_data_q[191:128]),
    .rclk  (clk),
    .ren   (read_enable),
    .raddr (read_binary_q[5:0]),
    .rdata (out_data[191:128])
  );

  ras_fifo_ram u_fifo_ram_3 (
    .wclk  (rclk),
    .wen   (write_enable),
    .waddr (write_binary_q[5:0]),
    .wdata (capture_data_q[255:192]),
    .rclk  (clk),
    .ren   (read_enable),
    .raddr (read_binary_q[5:0]),
    .rdata (out_data[255:192])
  );

  ras_fifo_ram u_fifo_ram_4 (
    .wclk  (rclk),
    .wen   (write_enable),
    .waddr (write_binary_q[5:0]),
    .wdata (capture_data_q[319:256]),
    .rclk  (clk),
    .ren   (read_enable),
    .raddr (read_binary_q[5:0]),
    .rdata (out_data[319:256])
  );

  // ==========================================================================
  // clk side
  // ==========================================================================

  // Write pointer synchronizers
  wire [6:0] write_gray_sync;

  genvar bit_index;
  generate
    for (bit_index = 0; bit_index < 7; bit_index = bit_index + 1) begin : g_write_ptr_sync
      ras_sync #(
        .RESET (0)
      ) u_write_ptr_sync (
        .clk     (clk),
        .clear_n (1'b1),
        .d       (write_gray_q[bit_index]),
        .q       (write_gray_sync[bit_index])
      );
    end
  endgenerate

  // The read pointer follows the synchronized write pointer during reset and
  // for seven cycles after it, until the pointer reset on the rclk side has
  // crossed. Bit 0 is cleared so reading starts on a line boundary.
  reg  [2:0] settle_count_q;
  wire       settled;

  assign settled = &settle_count_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      settle_count_q <= 3'd0;
    end else if (!settled) begin
      settle_count_q <= settle_count_q + 3'd1;
    end
  end

  // Read pointer
  reg  [6:0] read_gray_q;
  wire [6:0] write_sync_binary;
  wire [6:0] follow_binary;
  wire [6:0] read_binary_next;

  assign write_sync_binary = gray_to_binary(write_gray_sync);
  assign follow_binary     = {write_sync_binary[6:1], 1'b0};
  assign read_binary_next  = read_binary_q + 7'd1;
  assign read_enable       = run & settled & (write_gray_sync != read_gray_q);

  always @(posedge clk) begin
    if (!rst_n || !settled) begin
      read_binary_q <= follow_binary;
      read_gray_q   <= follow_binary ^ (follow_binary >> 1);
    end else if (read_enable) begin
      read_binary_q <= read_binary_next;
      read_gray_q   <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  // Output flags beside the macro read register
  reg out_valid_q;
  reg out_second_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q  <= 1'b0;
      out_second_q <= 1'b0;
    end else if (run) begin
      out_valid_q  <= read_enable;
      out_second_q <= read_binary_q[0];
    end
  end

  assign out_valid  = out_valid_q;
  assign out_second = out_second_q;

endmodule
