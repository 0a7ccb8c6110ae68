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

  reg  [5:0] request_address_q;
  wire       macro_read;

  ras_fifo_ram u_fifo_ram_0 (
    .wclk  (rclk),
    .wen   (write_enable),
    .waddr (write_binary_q[5:0]),
    .wdata (capture_data_q[63:0]),
    .rclk  (clk),
    .ren   (macro_read),
    .raddr (request_address_q),
    .rdata (out_data[63:0])
  );

  ras_fifo_ram u_fifo_ram_1 (
    .wclk  (rclk),
    .wen   (write_enable),
    .waddr (write_binary_q[5:0]),
    .wdata (capture_data_q[127:64]),
    .rclk  (clk),
    .ren   (macro_read),
    .raddr (request_address_q),
    .rdata (out_data[127:64])
  );

  ras_fifo_ram u_fifo_ram_2 (
    .wclk  (rclk),
    .wen   (write_enable),
    .waddr (write_binary_q[5:0]),
    .wdata (capture_data_q[191:128]),
    .rclk  (clk),
    .ren   (macro_read),
    .raddr (request_address_q),
    .rdata (out_data[191:128])
  );

  ras_fifo_ram u_fifo_ram_3 (
    .wclk  (rclk),
    .wen   (write_enable),
    .waddr (write_binary_q[5:0]),
    .wdata (capture_data_q[255:192]),
    .rclk  (clk),
    .ren   (macro_read),
    .raddr (request_address_q),
    .rdata (out_data[255:192])
  );

  ras_fifo_ram u_fifo_ram_4 (
    .wclk  (rclk),
    .wen   (write_enable),
    .waddr (write_binary_q[5:0]),
    .wdata (capture_data_q[319:256]),
    .rclk  (clk),
    .ren   (macro_read),
    .raddr (request_address_q),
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

  // The rclk side's reset release, seen in clk_core. rclk_sync_q is cleared
  // at once by rst_n and rises at the second rclk edge after its release; at
  // each rclk edge before that the write pointer is set to 0. While rclk is
  // stopped the write pointer keeps an old value, so reading waits for the
  // release. Its step to 0 comes a whole rclk period ahead of the release,
  // and the pointer's crossing is bounded within that period, so the
  // synchronized pointer shows 0 or a later count once the release is seen.
  // Both pointers then start at 0, on a line boundary, however long rclk
  // was stopped. The 7 cycles after the core reset cover an rst_n pulse too
  // short for the release synchronizer to see, while rclk runs.
  wire rclk_ready_sync;

  ras_sync #(
    .RESET (0)
  ) u_rclk_ready_sync (
    .clk     (clk),
    .clear_n (1'b1),
    .d       (rclk_sync_q),
    .q       (rclk_ready_sync)
  );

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
  reg  [6:0] read_binary_q;
  reg  [6:0] read_gray_q;
  wire       read_enable;
  wire [6:0] read_binary_next;

  assign read_binary_next = read_binary_q + 7'd1;
  assign read_enable      = run & settled & rclk_ready_sync & (write_gray_sync != read_gray_q);

  always @(posedge clk) begin
    if (!rst_n) begin
      read_binary_q <= 7'd0;
      read_gray_q   <= 7'd0;
    end else if (read_enable) begin
      read_binary_q <= read_binary_next;
      read_gray_q   <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  // Read request register, which drives the macro pins
  reg request_valid_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      request_valid_q   <= 1'b0;
      request_address_q <= 6'd0;
    end else if (run) begin
      request_valid_q   <= read_enable;
      request_address_q <= read_binary_q[5:0];
    end
  end

  assign macro_read = request_valid_q & run;

  // Output flags beside the macro read register
  reg out_valid_q;
  reg out_second_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q  <= 1'b0;
      out_second_q <= 1'b0;
    end else if (run) begin
      out_valid_q  <= request_valid_q;
      out_second_q <= request_address_q[0];
    end
  end

  assign out_valid  = out_valid_q;
  assign out_second = out_second_q;

endmodule
