// ----------------------------------------------------------------------------
// ras_line_buf.v  32-line buffer with launch, landing and fill ports
// ----------------------------------------------------------------------------

module ras_line_buf #(
  parameter IS_COPY = 0
) (
  input          clk,
  input          rst_n,
  input          scan_en,
  input          launch_valid,
  input  [4:0]   launch_slot,
  output         launch_out_valid,
  output         launch_out_second,
  output [255:0] launch_out_data,
  output         launch_out_poison,
  input          land_valid,
  input  [4:0]   land_slot,
  input          land_second,
  input  [255:0] land_data,
  input          land_poison,
  output         land_stall,
  input          fill_valid,
  input  [4:0]   fill_slot,
  input  [511:0] fill_data,
  output         fill_done
);

  // ==========================================================================
  // Port claims
  // ==========================================================================

  // Launch first, landing second, fill last
  reg  launch_second_q;
  reg  [4:0] launch_slot_q;
  reg  fill_half_q;
  wire launch_read;
  wire land_write;
  wire fill_write;

  assign launch_read = launch_valid | launch_second_q;
  assign land_write  = land_valid & ~launch_read;
  assign fill_write  = fill_valid & ~launch_read & ~land_valid;
  assign land_stall  = land_valid & launch_read;
  assign fill_done   = fill_write & fill_half_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      launch_second_q <= 1'b0;
      launch_slot_q   <= 5'd0;
      fill_half_q     <= 1'b0;
    end else begin
      launch_second_q <= launch_valid;
      if (launch_valid) begin
        launch_slot_q <= launch_slot;
      end
      if (fill_write) begin
        fill_half_q <= ~fill_half_q;
      end
    end
  end

  // ==========================================================================
  // Macro
  // ==========================================================================

  reg  [5:0]   ram_addr;
  wire [255:0] ram_wdata;
  wire         ram_ce;
  wire         ram_we;

  always @(*) begin
    if (launch_valid) begin
      ram_addr = {launch_slot, 1'b0};
    end else if (launch_second_q) begin
      ram_addr = {launch_slot_q, 1'b1};
    end else if (land_valid) begin
      ram_addr = {land_slot, land_second};
    end else begin
      ram_addr = {fill_slot, fill_half_q};
    end
  end

  assign ram_wdata = land_valid  ? land_data
                   : fill_half_q ? fill_data[511:256]
                   :               fill_data[255:0];
  assign ram_ce    = launch_read | land_write | fill_write;
  assign ram_we    = ~launch_read;

  ras_sram_64x256 u_ram (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata),
    .rdata (launch_out_data)
  );

  // ==========================================================================
  // Launch output flags
  // ==========================================================================

  reg  launch_out_valid_q;
  reg  launch_out_second_q;
  reg  launch_out_poison_q;
  wire launch_poison;

  always @(posedge clk) begin
    if (!rst_n) begin
      launch_out_valid_q  <= 1'b0;
      launch_out_second_q <= 1'b0;
      launch_out_poison_q <= 1'b0;
    end else begin
      launch_out_valid_q  <= launch_read;
      launch_out_second_q <= ~launch_valid & launch_second_q;
      launch_out_poison_q <= launch_poison;
    end
  end

  assign launch_out_valid  = launch_out_valid_q;
  assign launch_out_second = launch_out_second_q;
  assign launch_out_poison = launch_out_poison_q;

  // ==========================================================================
  // Poison per slot
  // ==========================================================================

  generate
    if (IS_COPY != 0) begin : g_poison
      reg  [31:0] poison_q;
      wire [4:0]  read_slot;

      // The first half of a landing sets the bit from its status and the
      // second half can only add to it. A fill clears it.
      always @(posedge clk) begin
        if (!rst_n) begin
          poison_q <= 32'd0;
        end else if (land_write) begin
          poison_q[land_slot] <= land_poison | (land_second & poison_q[land_slot]);
        end else if (fill_write) begin
          poison_q[fill_slot] <= 1'b0;
        end
      end

      assign read_slot     = launch_valid ? launch_slot : launch_slot_q;
      assign launch_poison = poison_q[read_slot];
    end else begin : g_no_poison
      assign launch_poison = 1'b0;
    end
  endgenerate

endmodule
