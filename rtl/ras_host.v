// ============================================================================
// ras_host.v    Host command stages H0 and H1, H2 queue
// ============================================================================

module ras_host (
  input          clk,
  input          rst_n,
  input          scan_en,
  input          rst_gate_n,
  input          quiet,

  input          mesh_cmd_valid,
  output         mesh_cmd_ready,
  input  [47:0]  mesh_cmd,
  input  [511:0] mesh_wdata,

  input          remap_active,
  input  [2:0]   remap_rank,
  input  [2:0]   remap_spare,
  input  [29:0]  remap_boundary,

  output         window_check,
  output [28:0]  window_line,
  input          window_hit,
  output         merge_start,

  input  [31:0]  copy_read_addr,
  input  [31:0]  copy_write_addr,
  output         copy_read_conflict,
  output         copy_write_conflict,

  input          wbuf_a_free_valid,
  input  [4:0]   wbuf_a_free_slot,
  input          wbuf_b_free_valid,
  input  [4:0]   wbuf_b_free_slot,

  output [511:0] fill_data,
  output [4:0]   fill_slot,
  output         wbuf_a_fill_valid,
  input          wbuf_a_fill_done,
  output         wbuf_b_fill_valid,
  input          wbuf_b_fill_done,
  output         cbuf_a_fill_valid,
  input          cbuf_a_fill_done,
  output         cbuf_b_fill_valid,
  input          cbuf_b_fill_done,

  output         h2_valid,
  output         h2_write,
  output [31:0]  h2_addr,
  output [11:0]  h2_tag,
  output [4:0]   h2_slot,
  input          h2_grant
);

  // --------------------------------------------------------------------------
  // Write states in H1
  // --------------------------------------------------------------------------

  localparam WRITE_NEW    = 3'd0;
  localparam WRITE_FILL   = 3'd1;
  localparam WRITE_FILLED = 3'd2;
  localparam WRITE_MERGE  = 3'd3;
  localparam WRITE_MERGED = 3'd4;

  wire h1_accept;

  // --------------------------------------------------------------------------
  // H0 with skid register
  // --------------------------------------------------------------------------

  reg          ready_q;
  reg          h0_valid_q;
  reg  [44:0]  h0_cmd_q;
  reg  [511:0] h0_wdata_q;
  reg          skid_valid_q;
  reg  [44:0]  skid_cmd_q;
  reg  [511:0] skid_wdata_q;

  wire h0_take = mesh_cmd_valid & mesh_cmd_ready;
  wire h0_load = ~h0_valid_q | h1_accept;

  wire skid_valid_next = ~h0_load & (skid_valid_q | h0_take);

  assign mesh_cmd_ready = ready_q & rst_gate_n;

  always @(posedge clk) begin
    if (!rst_n) begin
      ready_q      <= 1'b0;
      h0_valid_q   <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      ready_q      <= ~skid_valid_next & ~quiet;
      skid_valid_q <= skid_valid_next;
      if (h0_load)
        h0_valid_q <= skid_valid_q | h0_take;
    end
  end

  wire skid_clk;
  wire h0_clk;

  ras_clock_gate u_skid_gate (
    .clk     (clk),
    .enable  (ready_q),
    .scan_en (scan_en),
    .gclk    (skid_clk)
  );

  ras_clock_gate u_h0_gate (
    .clk     (clk),
    .enable  (h0_load),
    .scan_en (scan_en),
    .gclk    (h0_clk)
  );

  // the skid takes the pins whenever ready is high, taken or not
  always @(posedge skid_clk) begin
    skid_cmd_q   <= {mesh_cmd[47], mesh_cmd[43:0]};
    skid_wdata_q <= mesh_wdata;
  end

  always @(posedge h0_clk) begin
    if (skid_valid_q) begin
      h0_cmd_q   <= skid_cmd_q;
      h0_wdata_q <= skid_wdata_q;
    end else begin
      h0_cmd_q   <= {mesh_cmd[47], mesh_cmd[43:0]};
      h0_wdata_q <= mesh_wdata;
    end
  end

  wire        h0_write = h0_cmd_q[44];
  wire [11:0] h0_tag   = h0_cmd_q[43:32];
  wire [31:0] h0_addr  = h0_cmd_q[31:0];

  // --------------------------------------------------------------------------
  // H1 registers
  // --------------------------------------------------------------------------

  reg          h1_valid_q;
  reg          h1_write_q;
  reg  [31:0]  h1_addr_q;
  reg  [11:0]  h1_tag_q;
  reg          h1_owner_q;
  reg  [2:0]   h1_state_q;
  reg  [4:0]   h1_slot_q;
  reg  [511:0] h1_wdata_q;

  wire h1_lane = h1_addr_q[0];

  wire h1_clk;

  ras_clock_gate u_h1_gate (
    .clk     (clk),
    .enable  (h1_accept),
    .scan_en (scan_en),
    .gclk    (h1_clk)
  );

  always @(posedge h1_clk)
    h1_wdata_q <= h0_wdata_q;

  // --------------------------------------------------------------------------
  // H1 window compare and remap
  // --------------------------------------------------------------------------

  assign window_check = h1_valid_q & h1_owner_q;
  assign window_line  = h1_addr_q[28:0];

  wire        h1_below = h1_owner_q & ({1'b0, h1_addr_q[28:0]} < remap_boundary);
  wire [31:0] h1_phys  = h1_below ? {remap_spare, h1_addr_q[28:0]} : h1_addr_q;

  // --------------------------------------------------------------------------
  // Write buffer slots, 0 to 30 of each lane
  // --------------------------------------------------------------------------

  wire        slot_a_valid;
  wire [4:0]  slot_a;
  wire        slot_b_valid;
  wire [4:0]  slot_b;
  wire        slot_alloc;
  wire        slot_release;

  wire slot_alloc_a   = slot_alloc & ~h1_lane;
  wire slot_alloc_b   = slot_alloc & h1_lane;
  wire slot_release_a = slot_release & ~h1_lane;
  wire slot_release_b = slot_release & h1_lane;

  ras_slot_pool #(
    .SLOTS (31),
    .WIDTH (5)
  ) u_slots_a (
    .clk         (clk),
    .rst_n       (rst_n),
    .alloc       (slot_alloc_a),
    .free0_valid (wbuf_a_free_valid & (wbuf_a_free_slot != 5'd31)),
    .free0_slot  (wbuf_a_free_slot),
    .free1_valid (slot_release_a),
    .free1_slot  (h1_slot_q),
    .slot_valid  (slot_a_valid),
    .slot        (slot_a)
  );

  ras_slot_pool #(
    .SLOTS (31),
    .WIDTH (5)
  ) u_slots_b (
    .clk         (clk),
    .rst_n       (rst_n),
    .alloc       (slot_alloc_b),
    .free0_valid (wbuf_b_free_valid & (wbuf_b_free_slot != 5'd31)),
    .free0_slot  (wbuf_b_free_slot),
    .free1_valid (slot_release_b),
    .free1_slot  (h1_slot_q),
    .slot_valid  (slot_b_valid),
    .slot        (slot_b)
  );

  wire       slot_ready = h1_lane ? slot_b_valid : slot_a_valid;
  wire [4:0] slot_next  = h1_lane ? slot_b : slot_a;

  // --------------------------------------------------------------------------
  // H1 decision
  // --------------------------------------------------------------------------

  reg  [1:0] h2_count_q;
  wire       h2_space = (h2_count_q != 2'd2);

  wire h1_read   = h1_valid_q & ~h1_write_q;
  wire h1_new    = h1_valid_q & h1_write_q & (h1_state_q == WRITE_NEW);
  wire h1_fill   = h1_valid_q & h1_write_q & (h1_state_q == WRITE_FILL);
  wire h1_filled = h1_valid_q & h1_write_q & (h1_state_q == WRITE_FILLED);
  wire h1_merge  = h1_valid_q & h1_write_q & (h1_state_q == WRITE_MERGE);
  wire h1_merged = h1_valid_q & h1_write_q & (h1_state_q == WRITE_MERGED);

  wire read_forward  = h1_read & ~window_hit & h2_space;
  wire write_forward = h1_filled & ~window_hit & h2_space;

  assign merge_start  = (h1_new | h1_filled) & window_hit;
  assign slot_alloc   = h1_new & ~window_hit & slot_ready;
  assign slot_release = h1_filled & window_hit;

  wire h2_push = read_forward | write_forward;
  wire h1_leave = h2_push | h1_merged;

  assign h1_accept = ~h1_valid_q | h1_leave;

  wire fill_done_now = h1_lane ? (h1_merge ? cbuf_b_fill_done : wbuf_b_fill_done)
                               : (h1_merge ? cbuf_a_fill_done : wbuf_a_fill_done);

  always @(posedge clk) begin
    if (!rst_n) begin
      h1_valid_q  <= 1'b0;
      h1_write_q  <= 1'b0;
      h1_addr_q   <= 32'd0;
      h1_tag_q    <= 12'd0;
      h1_owner_q  <= 1'b0;
      h1_state_q  <= WRITE_NEW;
      h1_slot_q   <= 5'd0;
    end else begin
      if (h1_accept) begin
        h1_valid_q <= h0_valid_q;
        h1_write_q <= h0_write;
        h1_addr_q  <= h0_addr;
        h1_tag_q   <= h0_tag;
        h1_owner_q <= remap_active & (h0_addr[31:29] == remap_rank);
        h1_state_q <= WRITE_NEW;
      end else begin
        h1_owner_q <= remap_active & (h1_addr_q[31:29] == remap_rank);
        if (merge_start)
          h1_state_q <= WRITE_MERGE;
        else if (slot_alloc) begin
          h1_state_q <= WRITE_FILL;
          h1_slot_q  <= slot_next;
        end else if ((h1_fill | h1_merge) & fill_done_now)
          h1_state_q <= h1_merge ? WRITE_MERGED : WRITE_FILLED;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Fill requests
  // --------------------------------------------------------------------------

  assign fill_data         = h1_wdata_q;
  assign fill_slot         = h1_merge ? h1_addr_q[5:1] : h1_slot_q;
  assign wbuf_a_fill_valid = h1_fill & ~h1_lane;
  assign wbuf_b_fill_valid = h1_fill & h1_lane;
  assign cbuf_a_fill_valid = h1_merge & ~h1_lane;
  assign cbuf_b_fill_valid = h1_merge & h1_lane;

  // --------------------------------------------------------------------------
  // H2 queue, two entries
  // --------------------------------------------------------------------------

  // The free entry takes H1 in every cycle and only the push moves the
  // write pointer, so the window hit steers no data enables.
  reg        h2_write_q [0:1];
  reg [31:0] h2_addr_q  [0:1];
  reg [11:0] h2_tag_q   [0:1];
  reg [4:0]  h2_slot_q  [0:1];
  reg        h2_in_q;
  reg        h2_out_q;

  wire h2_pop = h2_grant;

  always @(posedge clk) begin
    if (!rst_n) begin
      h2_count_q <= 2'd0;
      h2_in_q    <= 1'b0;
      h2_out_q   <= 1'b0;
    end else begin
      h2_count_q <= h2_count_q + {1'b0, h2_push} - {1'b0, h2_pop};
      if (h2_push)
        h2_in_q <= ~h2_in_q;
      if (h2_pop)
        h2_out_q <= ~h2_out_q;
    end
  end

  always @(posedge clk) begin
    if (h2_space) begin
      h2_write_q[h2_in_q] <= h1_write_q;
      h2_addr_q[h2_in_q]  <= h1_phys;
      h2_tag_q[h2_in_q]   <= h1_tag_q;
      h2_slot_q[h2_in_q]  <= h1_slot_q;
    end
  end

  assign h2_valid = (h2_count_q != 2'd0);
  assign h2_write = h2_write_q[h2_out_q];
  assign h2_addr  = h2_addr_q[h2_out_q];
  assign h2_tag   = h2_tag_q[h2_out_q];
  assign h2_slot  = h2_slot_q[h2_out_q];

  // --------------------------------------------------------------------------
  // Copy engine conflict checks
  // --------------------------------------------------------------------------

  // Registered, so they reach the arbiter early. Each covers every command
  // that can be in H2 (or, for the spare write, H1) in the next cycle. A
  // read or write still waiting in H1 never blocks the copy read, since it
  // already sees the window entry.
  wire h2_used0 = (h2_count_q == 2'd2) | ((h2_count_q == 2'd1) & ~h2_out_q);
  wire h2_used1 = (h2_count_q == 2'd2) | ((h2_count_q == 2'd1) & h2_out_q);

  wire read_match = (h2_push & (h1_addr_q == copy_read_addr))
                  | (h2_used0 & (h2_addr_q[0] == copy_read_addr))
                  | (h2_used1 & (h2_addr_q[1] == copy_read_addr));

  wire write_match = (h1_valid_q & h1_write_q & ~h1_merged & (h1_addr_q == copy_write_addr))
                   | (h1_accept & h0_valid_q & h0_write & (h0_addr == copy_write_addr))
                   | (h2_used0 & h2_write_q[0] & (h2_addr_q[0] == copy_write_addr))
                   | (h2_used1 & h2_write_q[1] & (h2_addr_q[1] == copy_write_addr));

  reg read_conflict_q;
  reg write_conflict_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      read_conflict_q  <= 1'b0;
      write_conflict_q <= 1'b0;
    end else begin
      read_conflict_q  <= read_match;
      write_conflict_q <= write_match;
    end
  end

  assign copy_read_conflict  = read_conflict_q;
  assign copy_write_conflict = write_conflict_q;

endmodule
