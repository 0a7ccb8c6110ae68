// ============================================================================
// ras_sched.v    H2 arbiter, read IDs and read context table
// ============================================================================

module ras_sched (
  input         clk,
  input         rst_n,
  input         rst_gate_n,
  output        quiet,

  output        sch_cmd_valid,
  input         sch_cmd_ready,
  output        sch_cmd_write,
  output [31:0] sch_cmd_addr,
  output [9:0]  sch_cmd_tag,

  input         host_valid,
  input         host_write,
  input  [31:0] host_addr,
  input  [11:0] host_tag,
  input  [4:0]  host_slot,
  output        host_grant,

  input         copy_read_valid,
  input  [31:0] copy_read_addr,
  input  [5:0]  copy_read_entry,
  output        copy_read_grant,

  input         spare_write_valid,
  input  [31:0] spare_write_addr,
  input  [4:0]  spare_write_slot,
  output        spare_write_grant,

  input         scrub_read_valid,
  input         scrub_writeback_valid,
  input  [31:0] scrub_addr,
  output        scrub_read_grant,
  output        scrub_writeback_grant,

  output        granted_write_valid,
  output [31:0] granted_write_addr,

  input  [6:0]  a_push_id,
  output [2:0]  a_push_rank,
  input  [6:0]  a_head_id,
  output [1:0]  a_head_kind,
  output [11:0] a_head_tag,
  output [4:0]  a_head_bank,
  input  [6:0]  b_push_id,
  output [2:0]  b_push_rank,
  input  [6:0]  b_head_id,
  output [1:0]  b_head_kind,
  output [11:0] b_head_tag,
  output [4:0]  b_head_bank,

  input         a_release_valid,
  input  [6:0]  a_release_id,
  input         b_release_valid,
  input  [6:0]  b_release_id
);

  localparam KIND_HOST  = 2'd0;
  localparam KIND_SCRUB = 2'd1;
  localparam KIND_COPY  = 2'd2;

  // --------------------------------------------------------------------------
  // Quiet window after reset
  // --------------------------------------------------------------------------

  // Commands stay blocked and lane data is dropped for 128 cycles, longer
  // than the longest read return, so nothing from before the reset survives.
  reg [7:0] quiet_count_q;

  always @(posedge clk) begin
    if (!rst_n)
      quiet_count_q <= 8'd0;
    else if (~quiet_count_q[7])
      quiet_count_q <= quiet_count_q + 8'd1;
  end

  assign quiet = ~quiet_count_q[7];

  // --------------------------------------------------------------------------
  // Read IDs
  // --------------------------------------------------------------------------

  // Each lane has its own 64 IDs (bit 6 of the ID is the lane), since a
  // read's data and its ID always come back on the lane it was sent to.
  // A lane has at most 50 reads in flight within the longest return.
  wire       a_id_valid;
  wire [5:0] a_id;
  wire       b_id_valid;
  wire [5:0] b_id;
  wire       a_id_alloc;
  wire       b_id_alloc;

  ras_slot_pool #(
    .SLOTS (64),
    .WIDTH (6)
  ) u_ids_a (
    .clk         (clk),
    .rst_n       (rst_n),
    .alloc       (a_id_alloc),
    .free0_valid (a_release_valid),
    .free0_slot  (a_release_id[5:0]),
    .free1_valid (1'b0),
    .free1_slot  (6'd0),
    .slot_valid  (a_id_valid),
    .slot        (a_id)
  );

  ras_slot_pool #(
    .SLOTS (64),
    .WIDTH (6)
  ) u_ids_b (
    .clk         (clk),
    .rst_n       (rst_n),
    .alloc       (b_id_alloc),
    .free0_valid (b_release_valid),
    .free0_slot  (b_release_id[5:0]),
    .free1_valid (1'b0),
    .free1_slot  (6'd0),
    .slot_valid  (b_id_valid),
    .slot        (b_id)
  );

  // --------------------------------------------------------------------------
  // Arbitration
  // --------------------------------------------------------------------------

  // Grants depend on registered state alone. A command granted while the
  // output register is held waits in the skid register, so sch_cmd_ready
  // only steers data and never reaches the grant fan-out.
  reg        out_valid_q;
  reg        out_write_q;
  reg [31:0] out_addr_q;
  reg [9:0]  out_tag_q;
  reg        skid_valid_q;
  reg        skid_write_q;
  reg [31:0] skid_addr_q;
  reg [9:0]  skid_tag_q;
  reg        copy_turn_q;
  reg        granted_write_q;
  reg [31:0] granted_addr_q;

  wire host_id_valid  = host_addr[0] ? b_id_valid : a_id_valid;
  wire copy_id_valid  = copy_read_addr[0] ? b_id_valid : a_id_valid;
  wire scrub_id_valid = scrub_addr[0] ? b_id_valid : a_id_valid;

  wire host_ready  = host_valid & (host_write | host_id_valid);
  wire copy_ready  = copy_read_valid & copy_id_valid;
  wire spare_ready = spare_write_valid;
  wire copy_side   = copy_ready | spare_ready;
  wire busy        = host_valid | copy_read_valid | spare_write_valid;

  wire pick_copy      = copy_side & (~host_ready | copy_turn_q);
  wire pick_spare     = pick_copy & spare_ready;
  wire pick_copy_read = pick_copy & ~spare_ready;
  wire pick_host      = host_ready & ~pick_copy;
  wire pick_writeback = ~busy & scrub_writeback_valid;
  wire pick_scrub     = ~busy & ~scrub_writeback_valid & scrub_read_valid & scrub_id_valid;

  wire grant_enable = ~skid_valid_q & ~quiet;

  assign host_grant            = grant_enable & pick_host;
  assign copy_read_grant       = grant_enable & pick_copy_read;
  assign spare_write_grant     = grant_enable & pick_spare;
  assign scrub_writeback_grant = grant_enable & pick_writeback;
  assign scrub_read_grant      = grant_enable & pick_scrub;

  wire grant_any = host_grant | copy_read_grant | spare_write_grant | scrub_writeback_grant | scrub_read_grant;

  wire read_grant = (host_grant & ~host_write) | copy_read_grant | scrub_read_grant;

  reg        next_write;
  reg [31:0] next_addr;
  reg [9:0]  next_tag;
  reg [1:0]  next_kind;
  reg [11:0] next_context;

  assign a_id_alloc = read_grant & ~next_addr[0];
  assign b_id_alloc = read_grant & next_addr[0];

  always @(*) begin
    next_write   = 1'b0;
    next_addr    = scrub_addr;
    next_tag     = {3'd0, scrub_addr[0], scrub_addr[0] ? b_id : a_id};
    next_kind    = KIND_SCRUB;
    next_context = 12'd0;
    if (pick_spare) begin
      next_write = 1'b1;
      next_addr  = spare_write_addr;
      next_tag   = {5'd1, spare_write_slot};
    end else if (pick_copy_read) begin
      next_addr    = copy_read_addr;
      next_tag     = {3'd0, copy_read_addr[0], copy_read_addr[0] ? b_id : a_id};
      next_kind    = KIND_COPY;
      next_context = {6'd0, copy_read_entry};
    end else if (pick_host) begin
      next_write   = host_write;
      next_addr    = host_addr;
      next_kind    = KIND_HOST;
      next_context = host_tag;
      if (host_write)
        next_tag = {5'd0, host_slot};
      else
        next_tag = {3'd0, host_addr[0], host_addr[0] ? b_id : a_id};
    end else if (pick_writeback) begin
      next_write = 1'b1;
      next_tag   = {5'd0, 5'd31};
    end
  end

  wire out_free = ~out_valid_q | sch_cmd_ready;

  always @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q     <= 1'b0;
      skid_valid_q    <= 1'b0;
      copy_turn_q     <= 1'b0;
      granted_write_q <= 1'b0;
    end else begin
      if (out_free)
        out_valid_q <= skid_valid_q | grant_any;
      skid_valid_q    <= ~out_free & (skid_valid_q | grant_any);
      granted_write_q <= grant_any & next_write;
      if (copy_read_grant | spare_write_grant)
        copy_turn_q <= 1'b0;
      else if (host_grant & copy_side)
        copy_turn_q <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (out_free) begin
      out_write_q <= skid_valid_q ? skid_write_q : next_write;
      out_addr_q  <= skid_valid_q ? skid_addr_q : next_addr;
      out_tag_q   <= skid_valid_q ? skid_tag_q : next_tag;
    end
    if (~skid_valid_q) begin
      skid_write_q <= next_write;
      skid_addr_q  <= next_addr;
      skid_tag_q   <= next_tag;
    end
    granted_addr_q <= next_addr;
  end

  assign sch_cmd_valid = out_valid_q & rst_gate_n;
  assign sch_cmd_write = out_write_q;
  assign sch_cmd_addr  = out_addr_q;
  assign sch_cmd_tag   = out_tag_q;

  assign granted_write_valid = granted_write_q;
  assign granted_write_addr  = granted_addr_q;

  // --------------------------------------------------------------------------
  // Read context table
  // --------------------------------------------------------------------------

  reg [1:0]  a_context_kind_q [0:63];
  reg [11:0] a_context_tag_q  [0:63];
  reg [2:0]  a_context_rank_q [0:63];
  reg [4:0]  a_context_bank_q [0:63];
  reg [1:0]  b_context_kind_q [0:63];
  reg [11:0] b_context_tag_q  [0:63];
  reg [2:0]  b_context_rank_q [0:63];
  reg [4:0]  b_context_bank_q [0:63];

  // The tables are written a cycle after the grant, from registers, and
  // still well before the command's order entry can come back.
  reg        write_valid_q;
  reg        write_lane_q;
  reg [5:0]  write_id_q;
  reg [1:0]  write_kind_q;
  reg [11:0] write_tag_q;
  reg [2:0]  write_rank_q;
  reg [4:0]  write_bank_q;

  always @(posedge clk) begin
    if (!rst_n)
      write_valid_q <= 1'b0;
    else
      write_valid_q <= read_grant;
  end

  always @(posedge clk) begin
    write_lane_q <= next_addr[0];
    write_id_q   <= next_addr[0] ? b_id : a_id;
    write_kind_q <= next_kind;
    write_tag_q  <= next_context;
    write_rank_q <= next_addr[31:29];
    write_bank_q <= next_addr[5:1];
  end

  always @(posedge clk) begin
    if (write_valid_q & ~write_lane_q) begin
      a_context_kind_q[write_id_q] <= write_kind_q;
      a_context_tag_q[write_id_q]  <= write_tag_q;
      a_context_rank_q[write_id_q] <= write_rank_q;
      a_context_bank_q[write_id_q] <= write_bank_q;
    end
    if (write_valid_q & write_lane_q) begin
      b_context_kind_q[write_id_q] <= write_kind_q;
      b_context_tag_q[write_id_q]  <= write_tag_q;
      b_context_rank_q[write_id_q] <= write_rank_q;
      b_context_bank_q[write_id_q] <= write_bank_q;
    end
  end

  assign a_push_rank = a_context_rank_q[a_push_id[5:0]];
  assign a_head_kind = a_context_kind_q[a_head_id[5:0]];
  assign a_head_tag  = a_context_tag_q[a_head_id[5:0]];
  assign a_head_bank = a_context_bank_q[a_head_id[5:0]];
  assign b_push_rank = b_context_rank_q[b_push_id[5:0]];
  assign b_head_kind = b_context_kind_q[b_head_id[5:0]];
  assign b_head_tag  = b_context_tag_q[b_head_id[5:0]];
  assign b_head_bank = b_context_bank_q[b_head_id[5:0]];

endmodule
