// ----------------------------------------------------------------------------
// ras_csr.v  AXI4-Lite registers, interrupt and count reads
// ----------------------------------------------------------------------------

module ras_csr (
  input          clk_cfg,
  input          cfg_rst_n,
  input          axi_aresetn,
  input          test_mode,
  input          scan_en,
  input          axi_awvalid,
  output         axi_awready,
  input  [11:0]  axi_awaddr,
  input          axi_wvalid,
  output         axi_wready,
  input  [31:0]  axi_wdata,
  input  [3:0]   axi_wstrb,
  output         axi_bvalid,
  input          axi_bready,
  output [1:0]   axi_bresp,
  input          axi_arvalid,
  output         axi_arready,
  input  [11:0]  axi_araddr,
  output         axi_rvalid,
  input          axi_rready,
  output [31:0]  axi_rdata,
  output [1:0]   axi_rresp,
  output         irq,
  output         scrub_enable,
  output [23:0]  scrub_interval,
  output [28:0]  scrub_limit,
  output         spare_enable,
  output [2:0]   spare_rank,
  output [4:0]   rank_lines_log2,
  output [127:0] threshold,
  output [7:0]   erase_valid,
  output [31:0]  erase_dev,
  output         migrate_kick_valid,
  output [2:0]   migrate_kick_rank,
  input  [1:0]   spare_state,
  input  [2:0]   spare_owner,
  input  [7:0]   spare_pending,
  input  [239:0] boundary,
  input  [31:0]  uncorrectable_count,
  input  [31:0]  corrected_count,
  input          event_migrate_done,
  input          event_pending,
  input          event_uncorrectable,
  output         count_req_valid,
  output [7:0]   count_req_index,
  output [1:0]   count_req_id,
  input          count_rsp_valid,
  input  [1:0]   count_rsp_id,
  input  [15:0]  count_rsp_value
);

  localparam [31:0] ID_VALUE = 32'h4C52_0001;

  // ==========================================================================
  // AXI4-Lite reset
  // ==========================================================================

  // Shift mode holds the reset off, as it does every other reset
  wire axi_clear_n = axi_aresetn | test_mode;
  wire axi_sync_q;

  ras_sync #(
    .RESET (1)
  ) u_axi_rst_sync (
    .clk     (clk_cfg),
    .clear_n (axi_clear_n),
    .d       (1'b1),
    .q       (axi_sync_q)
  );

  // Both synchronizer outputs assert asynchronously, so the handshake
  // outputs drop in the same instant as either reset.
  wire axi_live = (axi_sync_q | test_mode) && cfg_rst_n;

  // ==========================================================================
  // Write channel
  // ==========================================================================

  reg         address_held;
  reg  [11:2] write_address;
  reg         data_held;
  reg  [31:0] write_data;
  reg  [3:0]  write_strobe;
  reg         response_valid;

  wire aw_ready_state = !address_held && !response_valid;
  wire w_ready_state  = !data_held && !response_valid;
  wire aw_take        = axi_awvalid && aw_ready_state;
  wire w_take         = axi_wvalid && w_ready_state;
  wire write_commit   = address_held && data_held;

  always @(posedge clk_cfg) begin
    if (!axi_live) begin
      address_held   <= 1'b0;
      data_held      <= 1'b0;
      response_valid <= 1'b0;
    end else begin
      if (aw_take)
        address_held <= 1'b1;
      else if (write_commit)
        address_held <= 1'b0;

      if (w_take)
        data_held <= 1'b1;
      else if (write_commit)
        data_held <= 1'b0;

      if (write_commit)
        response_valid <= 1'b1;
      else if (axi_bready)
        response_valid <= 1'b0;
    end
  end

  always @(posedge clk_cfg) begin
    if (aw_take)
      write_address <= axi_awaddr[11:2];
    if (w_take) begin
      write_data   <= axi_wdata;
      write_strobe <= axi_wstrb;
    end
  end

  assign axi_awready = aw_ready_state && axi_live;
  assign axi_wready  = w_ready_state && axi_live;
  assign axi_bvalid  = response_valid && axi_live;
  assign axi_bresp   = 2'b00;

  // ==========================================================================
  // Write decode
  // ==========================================================================

  wire [31:0] strobe_mask = {{8{write_strobe[3]}}, {8{write_strobe[2]}}, {8{write_strobe[1]}}, {8{write_strobe[0]}}};
  wire [9:0]  write_word  = write_address[11:2];
  wire [2:0]  write_rank  = write_address[4:2];

  wire write_ctrl      = write_commit && (write_word == 10'h001);
  wire write_interval  = write_commit && (write_word == 10'h002);
  wire write_limit     = write_commit && (write_word == 10'h003);
  wire write_irq_clear = write_commit && (write_word == 10'h005);
  wire write_irq_mask  = write_commit && (write_word == 10'h006);
  wire write_migrate   = write_commit && (write_word == 10'h007);
  wire write_threshold = write_commit && (write_word[9:3] == 7'h02);
  wire write_erase     = write_commit && (write_word[9:3] == 7'h03);

  function [31:0] merge;
    input [31:0] old_value;
    input [31:0] new_value;
    input [31:0] mask;
    begin
      merge = (old_value & ~mask) | (new_value & mask);
    end
  endfunction

  // ==========================================================================
  // Configuration registers
  // ==========================================================================

  reg  [31:0] ctrl_q;
  reg  [23:0] interval_q;
  reg  [28:0] limit_q;
  reg  [2:0]  irq_enable_q;
  reg         kick_q;
  reg  [2:0]  kick_rank_q;

  wire [31:0] ctrl_next       = merge(ctrl_q, write_data, strobe_mask) & 32'h0000_1F1F;
  wire [31:0] interval_next   = merge({8'd0, interval_q}, write_data, strobe_mask);
  wire [31:0] limit_next      = merge({3'd0, limit_q}, write_data, strobe_mask);
  wire [31:0] irq_enable_next = merge({29'd0, irq_enable_q}, write_data, strobe_mask);

  always @(posedge clk_cfg) begin
    if (!cfg_rst_n) begin
      ctrl_q       <= 32'h0000_1D00;
      interval_q   <= 24'h00_1000;
      limit_q      <= {29{1'b1}};
      irq_enable_q <= 3'b000;
      kick_q       <= 1'b0;
      kick_rank_q  <= 3'd0;
    end else begin
      if (write_ctrl)
        ctrl_q <= ctrl_next;
      if (write_interval)
        interval_q <= interval_next[23:0];
      if (write_limit)
        limit_q <= limit_next[28:0];
      if (write_irq_mask)
        irq_enable_q <= irq_enable_next[2:0];

      kick_q <= write_migrate && write_strobe[0] && write_data[3];
      if (write_migrate && write_strobe[0])
        kick_rank_q <= write_data[2:0];
    end
  end

  // Per-rank registers
  //
  // Every rank has its own register with a constant select, because an
  // indexed part-select as a write target is read by some tools as a shift
  // past the vector's end.
  wire threshold_gclk;

  ras_clock_gate u_cg_threshold (
    .clk     (clk_cfg),
    .enable  (write_threshold || !cfg_rst_n),
    .scan_en (scan_en),
    .gclk    (threshold_gclk)
  );

  wire [127:0] threshold_q;
  wire [39:0]  erase_q;
  reg  [15:0]  threshold_write_old;
  reg  [4:0]   erase_write_old;

  integer rank_index;

  always @(*) begin
    threshold_write_old = 16'd0;
    erase_write_old     = 5'd0;
    for (rank_index = 0; rank_index < 8; rank_index = rank_index + 1) begin
      if (write_rank == rank_index) begin
        threshold_write_old = threshold_q[16*rank_index +: 16];
        erase_write_old     = erase_q[5*rank_index +: 5];
      end
    end
  end

  wire [31:0] threshold_next = merge({16'd0, threshold_write_old}, write_data, strobe_mask);
  wire [31:0] erase_next     = merge({27'd0, erase_write_old}, write_data, strobe_mask);

  genvar r;

  generate
    for (r = 0; r < 8; r = r + 1) begin : g_rank
      reg [15:0] threshold_value_q;
      reg [4:0]  erase_value_q;

      always @(posedge threshold_gclk) begin
        if (!cfg_rst_n)
          threshold_value_q <= 16'hFFFF;
        else if (write_rank == r)
          threshold_value_q <= threshold_next[15:0];
      end

      always @(posedge clk_cfg) begin
        if (!cfg_rst_n)
          erase_value_q <= 5'd0;
        else if (write_erase && write_rank == r)
          erase_value_q <= erase_next[4:0];
      end

      assign threshold_q[16*r +: 16] = threshold_value_q;
      assign erase_q[5*r +: 5]       = erase_value_q;
      assign erase_valid[r]          = erase_value_q[4];
      assign erase_dev[4*r +: 4]     = erase_value_q[3:0];
    end
  endgenerate

  assign scrub_enable       = ctrl_q[0];
  assign spare_enable       = ctrl_q[1];
  assign spare_rank         = ctrl_q[4:2];
  assign rank_lines_log2    = ctrl_q[12:8];
  assign scrub_interval     = interval_q;
  assign scrub_limit        = limit_q;
  assign threshold          = threshold_q;
  assign migrate_kick_valid = kick_q;
  assign migrate_kick_rank  = kick_rank_q;

  // ==========================================================================
  // Interrupt
  // ==========================================================================

  // Events are two clk_core cycles long, so clk_cfg samples each exactly once.
  // A set in the cycle of a write-one-to-clear wins.
  reg  [2:0] irq_status_q;
  reg        irq_q;

  wire [2:0] irq_events = {event_uncorrectable, event_pending, event_migrate_done};
  wire [2:0] irq_clear  = write_irq_clear ? (write_data[2:0] & {3{write_strobe[0]}}) : 3'b000;

  always @(posedge clk_cfg) begin
    if (!cfg_rst_n) begin
      irq_status_q <= 3'b000;
      irq_q        <= 1'b0;
    end else begin
      irq_status_q <= (irq_status_q & ~irq_clear) | irq_events;
      irq_q        <= |(irq_status_q & irq_enable_q);
    end
  end

  assign irq = irq_q;

  // ==========================================================================
  // Read channel
  // ==========================================================================

  reg         read_held;
  reg  [11:2] read_address;
  reg         count_waiting;
  reg  [1:0]  count_id_q;
  reg         data_valid;
  reg  [31:0] read_data;

  wire [9:0]  read_word     = read_address[11:2];
  wire [2:0]  read_rank     = read_address[4:2];
  wire        read_is_count = (read_address[11:10] == 2'b01);
  wire        ar_take       = axi_arvalid && !read_held && !data_valid;
  wire        count_issue   = read_held && !count_waiting && read_is_count;
  wire        count_return  = count_waiting && count_rsp_valid && (count_rsp_id == count_id_q);
  wire        register_read = read_held && !count_waiting && !read_is_count;

  reg  [31:0] register_value;

  always @(*) begin
    register_value = 32'd0;
    case (read_word[9:3])
      7'h00: begin
        case (read_word[2:0])
          3'd0: register_value = ID_VALUE;
          3'd1: register_value = ctrl_q;
          3'd2: register_value = {8'd0, interval_q};
          3'd3: register_value = {3'd0, limit_q};
          3'd4: register_value = {16'd0, spare_pending, 1'b0, spare_owner, 2'b00, spare_state};
          3'd5: register_value = {29'd0, irq_status_q};
          3'd6: register_value = {29'd0, irq_enable_q};
          default: register_value = 32'd0;
        endcase
      end
      7'h01: begin
        case (read_word[2:0])
          3'd0: register_value = corrected_count;
          3'd1: register_value = uncorrectable_count;
          default: register_value = 32'd0;
        endcase
      end
      7'h02: register_value = {16'd0, threshold_q[16*read_rank +: 16]};
      7'h03: register_value = {27'd0, erase_q[5*read_rank +: 5]};
      7'h04: register_value = {2'd0, boundary[30*read_rank +: 30]};
      default: register_value = 32'd0;
    endcase
  end

  // The request tag counts on across an AXI4-Lite reset, so a count response
  // still in flight from before it carries a stale tag and is dropped.
  always @(posedge clk_cfg) begin
    if (!cfg_rst_n)
      count_id_q <= 2'd0;
    else if (count_issue && axi_live)
      count_id_q <= count_id_q + 2'd1;
  end

  always @(posedge clk_cfg) begin
    if (!axi_live) begin
      read_held     <= 1'b0;
      count_waiting <= 1'b0;
      data_valid    <= 1'b0;
    end else begin
      if (ar_take)
        read_held <= 1'b1;
      else if (register_read || count_return)
        read_held <= 1'b0;

      if (count_issue)
        count_waiting <= 1'b1;
      else if (count_return)
        count_waiting <= 1'b0;

      if (register_read || count_return)
        data_valid <= 1'b1;
      else if (axi_rready)
        data_valid <= 1'b0;
    end
  end

  always @(posedge clk_cfg) begin
    if (ar_take)
      read_address <= axi_araddr[11:2];
    if (register_read)
      read_data <= register_value;
    else if (count_return)
      read_data <= {16'd0, count_rsp_value};
  end

  assign axi_arready = !read_held && !data_valid && axi_live;
  assign axi_rvalid  = data_valid && axi_live;
  assign axi_rdata   = read_data;
  assign axi_rresp   = 2'b00;

  // ==========================================================================
  // Count read port
  // ==========================================================================

  assign count_req_valid = count_waiting;
  assign count_req_index = read_address[9:2];
  assign count_req_id    = count_id_q;

endmodule
