// ============================================================================
// ras_spare.v    Error counts, spare state and copy engine
// ============================================================================

module ras_spare (
  input          clk,
  input          rst_n,
  input          scan_en,
  input          test_mode,

  input          spare_enable,
  input  [2:0]   spare_rank,
  input  [4:0]   rank_lines_log2,
  input  [127:0] threshold,
  input          migrate_kick_valid,
  input  [2:0]   migrate_kick_rank,

  output [1:0]   spare_state,
  output [2:0]   spare_owner,
  output [7:0]   spare_pending,
  output [239:0] boundary,
  output [31:0]  corrected_count,
  output [31:0]  uncorrectable_count,
  output         event_migrate_done,
  output         event_pending,
  output         event_uncorrectable,

  input          count_req_valid,
  input  [7:0]   count_req_index,
  input  [1:0]   count_req_id,
  output         count_rsp_valid,
  output [1:0]   count_rsp_id,
  output [15:0]  count_rsp_value,

  input          a_line_valid,
  input          a_line_corrected,
  input          a_line_uncorrectable,
  input  [7:0]   a_line_index,
  input          b_line_valid,
  input          b_line_corrected,
  input          b_line_uncorrectable,
  input  [7:0]   b_line_index,
  output         count_full,

  output         remap_active,
  output [2:0]   remap_rank,
  output [2:0]   remap_spare,
  output [29:0]  remap_boundary,

  output         window_insert_valid,
  output [28:0]  window_insert_line,
  input  [5:0]   window_insert_index,
  input          window_full,
  input          window_head_valid,
  input          window_head_landed,
  output         window_remove,

  input          cbuf_a_free_valid,
  input  [4:0]   cbuf_a_free_slot,
  input          cbuf_b_free_valid,
  input  [4:0]   cbuf_b_free_slot,

  output [31:0]  copy_read_addr,
  output [31:0]  copy_write_addr,
  input          copy_read_conflict,
  input          copy_write_conflict,

  output         copy_read_valid,
  output [5:0]   copy_read_entry,
  input          copy_read_grant,
  output         spare_write_valid,
  output [31:0]  spare_write_addr,
  output [4:0]   spare_write_slot,
  input          spare_write_grant
);

  // --------------------------------------------------------------------------
  // Line results
  // --------------------------------------------------------------------------

  wire a_increment = a_line_valid & a_line_corrected;
  wire b_increment = b_line_valid & b_line_corrected;
  wire a_failure   = a_line_valid & a_line_uncorrectable;
  wire b_failure   = b_line_valid & b_line_uncorrectable;

  // Totals take the line results a cycle later, off the lanes' run path.
  reg        a_increment_q;
  reg        b_increment_q;
  reg        a_failure_q;
  reg        b_failure_q;
  reg [2:0]  a_rank_q;
  reg [2:0]  b_rank_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      a_increment_q <= 1'b0;
      b_increment_q <= 1'b0;
      a_failure_q   <= 1'b0;
      b_failure_q   <= 1'b0;
      a_rank_q      <= 3'd0;
      b_rank_q      <= 3'd0;
    end else begin
      a_increment_q <= a_increment;
      b_increment_q <= b_increment;
      a_failure_q   <= a_failure;
      b_failure_q   <= b_failure;
      a_rank_q      <= a_line_index[7:5];
      b_rank_q      <= b_line_index[7:5];
    end
  end

  reg [31:0] corrected_total_q;
  reg [31:0] uncorrectable_total_q;

  wire [32:0] corrected_sum     = {1'b0, corrected_total_q} + {31'd0, a_increment_q} + {31'd0, b_increment_q};
  wire [32:0] uncorrectable_sum = {1'b0, uncorrectable_total_q} + {31'd0, a_failure_q} + {31'd0, b_failure_q};

  always @(posedge clk) begin
    if (!rst_n) begin
      corrected_total_q     <= 32'd0;
      uncorrectable_total_q <= 32'd0;
    end else begin
      corrected_total_q     <= corrected_sum[32] ? 32'hFFFF_FFFF : corrected_sum[31:0];
      uncorrectable_total_q <= uncorrectable_sum[32] ? 32'hFFFF_FFFF : uncorrectable_sum[31:0];
    end
  end

  assign corrected_count     = corrected_total_q;
  assign uncorrectable_count = uncorrectable_total_q;

  // --------------------------------------------------------------------------
  // Pending increments
  // --------------------------------------------------------------------------

  reg  [3:0] pending_q [0:255];
  integer    entry;
  wire       drain_take;
  wire [7:0] drain_index;

  // One flag for all entries, a cycle late. An entry below 11 when it is
  // sampled can take two increments in each of the next two cycles and
  // still fit in four bits.
  reg count_full_q;
  reg any_full;

  always @(*) begin
    any_full = 1'b0;
    for (entry = 0; entry < 256; entry = entry + 1)
      any_full = any_full | (pending_q[entry] >= 4'd11);
  end

  always @(posedge clk) begin
    if (!rst_n)
      count_full_q <= 1'b0;
    else
      count_full_q <= any_full;
  end

  assign count_full = count_full_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      for (entry = 0; entry < 256; entry = entry + 1)
        pending_q[entry] <= 4'd0;
    end else begin
      for (entry = 0; entry < 256; entry = entry + 1) begin
        pending_q[entry] <= ((drain_take & (drain_index == entry[7:0])) ? 4'd0 : pending_q[entry])
                          + {2'd0, a_increment & (a_line_index == entry[7:0])}
                          + {2'd0, b_increment & (b_line_index == entry[7:0])};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Fullest entry search, three stages
  // --------------------------------------------------------------------------

  // Each stage picks the largest of eight (four in the last) in a tree of
  // pairs. The entry drained in a slot is still in the search for the next
  // slot. The second stage therefore passes over its group of eight, and
  // the fullest of the group's other seven entries joins the last stage
  // from the pending counts, so that the next slot can drain any entry.
  reg [3:0] first_value_q  [0:31];
  reg [2:0] first_index_q  [0:31];
  reg [3:0] second_value_q [0:3];
  reg [7:0] second_index_q [0:3];
  reg [3:0] first_value    [0:31];
  reg [2:0] first_index    [0:31];
  reg [3:0] second_value   [0:3];
  reg [7:0] second_index   [0:3];
  reg [3:0] node_value     [0:7];
  reg [7:0] node_index     [0:7];
  reg [3:0] last_value     [0:3];
  reg [7:0] last_index     [0:3];
  reg [3:0] best_value;
  reg [7:0] best_index;
  reg [3:0] runner_node_value [0:7];
  reg [2:0] runner_node_index [0:7];
  reg [3:0] runner_value;
  reg [2:0] runner_index;
  reg [3:0] runner_value_q;
  reg [2:0] runner_index_q;
  reg [3:0] candidate_value_q;
  reg [7:0] candidate_index_q;

  // The candidate's group of eight is also held decoded, so that the second
  // stage and the search of the drained group select from flops.
  reg [31:0] candidate_group_q;
  reg [7:0]  last_drain_q;
  reg        last_drain_valid_q;

  integer group;
  integer node;
  integer width;

  always @(*) begin
    for (group = 0; group < 32; group = group + 1) begin
      for (node = 0; node < 8; node = node + 1) begin
        node_value[node] = pending_q[8*group + node];
        node_index[node] = node[7:0];
      end
      for (width = 4; width >= 1; width = width / 2) begin
        for (node = 0; node < width; node = node + 1) begin
          if (node_value[2*node+1] > node_value[2*node]) begin
            node_value[node] = node_value[2*node+1];
            node_index[node] = node_index[2*node+1];
          end else begin
            node_value[node] = node_value[2*node];
            node_index[node] = node_index[2*node];
          end
        end
      end
      first_value[group] = node_value[0];
      first_index[group] = node_index[0][2:0];
    end
  end

  reg [3:0] stage_value [0:7];
  reg [7:0] stage_index [0:7];

  always @(*) begin
    for (group = 0; group < 4; group = group + 1) begin
      for (node = 0; node < 8; node = node + 1) begin
        stage_index[node] = {group[1:0], node[2:0], first_index_q[8*group + node]};
        stage_value[node] = (drain_take & candidate_group_q[8*group + node]) ? 4'd0 : first_value_q[8*group + node];
      end
      for (width = 4; width >= 1; width = width / 2) begin
        for (node = 0; node < width; node = node + 1) begin
          if (stage_value[2*node+1] > stage_value[2*node]) begin
            stage_value[node] = stage_value[2*node+1];
            stage_index[node] = stage_index[2*node+1];
          end else begin
            stage_value[node] = stage_value[2*node];
            stage_index[node] = stage_index[2*node];
          end
        end
      end
      second_value[group] = stage_value[0];
      second_index[group] = stage_index[0];
    end
  end

  // rest of the drained group
  always @(*) begin
    for (node = 0; node < 8; node = node + 1) begin
      runner_node_value[node] = 4'd0;
      for (group = 0; group < 32; group = group + 1)
        runner_node_value[node] = runner_node_value[node] | ({4{candidate_group_q[group]}} & pending_q[8*group + node]);
      if (node[2:0] == drain_index[2:0])
        runner_node_value[node] = 4'd0;
      runner_node_index[node] = node[2:0];
    end
    for (width = 4; width >= 1; width = width / 2) begin
      for (node = 0; node < width; node = node + 1) begin
        if (runner_node_value[2*node+1] > runner_node_value[2*node]) begin
          runner_node_value[node] = runner_node_value[2*node+1];
          runner_node_index[node] = runner_node_index[2*node+1];
        end else begin
          runner_node_value[node] = runner_node_value[2*node];
          runner_node_index[node] = runner_node_index[2*node];
        end
      end
    end
    runner_value = runner_node_value[0];
    runner_index = runner_node_index[0];
  end

  always @(*) begin
    for (node = 0; node < 4; node = node + 1) begin
      last_index[node] = second_index_q[node];
      last_value[node] = second_value_q[node];
    end
    for (width = 2; width >= 1; width = width / 2) begin
      for (node = 0; node < width; node = node + 1) begin
        if (last_value[2*node+1] > last_value[2*node]) begin
          last_value[node] = last_value[2*node+1];
          last_index[node] = last_index[2*node+1];
        end else begin
          last_value[node] = last_value[2*node];
          last_index[node] = last_index[2*node];
        end
      end
    end
    best_value = last_value[0];
    best_index = last_index[0];
    if (last_drain_valid_q & (runner_value_q > best_value)) begin
      best_value = runner_value_q;
      best_index = {last_drain_q[7:3], runner_index_q};
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      for (group = 0; group < 32; group = group + 1) begin
        first_value_q[group] <= 4'd0;
        first_index_q[group] <= 3'd0;
      end
      for (group = 0; group < 4; group = group + 1) begin
        second_value_q[group] <= 4'd0;
        second_index_q[group] <= 8'd0;
      end
      candidate_value_q <= 4'd0;
      candidate_index_q <= 8'd0;
      candidate_group_q <= 32'd1;
    end else begin
      for (group = 0; group < 32; group = group + 1) begin
        first_value_q[group] <= first_value[group];
        first_index_q[group] <= first_index[group];
      end
      for (group = 0; group < 4; group = group + 1) begin
        second_value_q[group] <= second_value[group];
        second_index_q[group] <= second_index[group];
      end
      candidate_value_q <= best_value;
      candidate_index_q <= best_index;
      candidate_group_q <= 32'd1 << best_index[7:3];
    end
  end

  // --------------------------------------------------------------------------
  // Count memory, read-modify-write slots
  // --------------------------------------------------------------------------

  // A word counts as zero until its first write, instead of clearing the
  // memory after reset. A clear would keep the drains off for 256 cycles,
  // long enough under a stream of corrected lines to hold the lanes until
  // their read FIFOs overflow.
  reg [255:0] written_q;
  reg        phase_q;
  reg [2:0]  slot_q;
  reg        drain_q;
  reg        read_q;
  reg [7:0]  access_index_q;
  reg [3:0]  drain_value_q;

  reg        request_q;
  reg [7:0]  request_index_q;
  reg [1:0]  request_id_q;
  reg        request_seen_q;
  reg [1:0]  request_seen_id_q;

  reg        response_q;
  reg        response_hold_q;
  reg [1:0]  response_id_q;
  reg [15:0] response_value_q;

  wire [31:0] ram_rdata;

  wire read_slot  = ~phase_q & (slot_q == 3'd7) & request_q;
  wire drain_slot = ~phase_q & ~read_slot & (candidate_value_q != 4'd0);

  assign drain_take  = drain_slot;
  assign drain_index = candidate_index_q;

  reg         access_written_q;
  reg  [3:0]  access_pending_q;

  wire [15:0] stored       = access_written_q ? ram_rdata[15:0] : 16'd0;
  wire [16:0] drain_sum    = {1'b0, stored} + {13'd0, drain_value_q};
  wire [15:0] drain_result = drain_sum[16] ? 16'hFFFF : drain_sum[15:0];
  wire [16:0] read_sum     = {1'b0, stored} + {13'd0, access_pending_q};
  wire [15:0] read_result  = read_sum[16] ? 16'hFFFF : read_sum[15:0];

  wire new_request = count_req_valid & (~request_seen_q | (count_req_id != request_seen_id_q));

  always @(posedge clk) begin
    if (!rst_n) begin
      written_q         <= 256'd0;
      phase_q           <= 1'b0;
      slot_q            <= 3'd0;
      drain_q           <= 1'b0;
      read_q            <= 1'b0;
      access_index_q    <= 8'd0;
      access_written_q  <= 1'b0;
      access_pending_q  <= 4'd0;
      drain_value_q     <= 4'd0;
      last_drain_q       <= 8'd0;
      last_drain_valid_q <= 1'b0;
      runner_value_q     <= 4'd0;
      runner_index_q     <= 3'd0;
      request_q         <= 1'b0;
      request_index_q   <= 8'd0;
      request_id_q      <= 2'd0;
      request_seen_q    <= 1'b0;
      request_seen_id_q <= 2'd0;
      response_q        <= 1'b0;
      response_hold_q   <= 1'b0;
      response_id_q     <= 2'd0;
      response_value_q  <= 16'd0;
    end else begin
      phase_q <= ~phase_q;
      if (phase_q)
        slot_q <= slot_q + 3'd1;
      if (drain_q)
        written_q[access_index_q] <= 1'b1;

      drain_q            <= drain_slot;
      last_drain_valid_q <= drain_slot;
      read_q  <= read_slot;
      if (drain_slot | read_slot) begin
        access_index_q   <= read_slot ? request_index_q : candidate_index_q;
        access_written_q <= written_q[read_slot ? request_index_q : candidate_index_q];
        access_pending_q <= pending_q[request_index_q];
      end
      if (drain_slot) begin
        drain_value_q  <= pending_q[candidate_index_q];
        last_drain_q   <= candidate_index_q;
        runner_value_q <= runner_value;
        runner_index_q <= runner_index;
      end

      request_seen_q    <= count_req_valid;
      request_seen_id_q <= count_req_id;
      if (new_request) begin
        request_q       <= 1'b1;
        request_index_q <= count_req_index;
        request_id_q    <= count_req_id;
      end else if (read_slot) begin
        request_q <= 1'b0;
      end

      // responses stay up for two cycles so that clk_cfg samples them
      response_hold_q <= response_q & ~response_hold_q;
      if (read_q) begin
        response_q       <= 1'b1;
        response_id_q    <= request_id_q;
        response_value_q <= read_result;
      end else if (response_hold_q) begin
        response_q <= 1'b0;
      end
    end
  end

  assign count_rsp_valid = response_q;
  assign count_rsp_id    = response_id_q;
  assign count_rsp_value = response_value_q;

  wire shift_mode = scan_en | test_mode;

  wire       ram_ce    = ~shift_mode & (drain_slot | read_slot | drain_q);
  wire       ram_we    = ~shift_mode & drain_q;
  wire [7:0] ram_addr  = drain_q ? access_index_q
                       : read_slot ? request_index_q
                       : candidate_index_q;
  wire [31:0] ram_wdata = {16'd0, drain_result};

  ras_sram_256x32 u_count_ram (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata),
    .rdata (ram_rdata)
  );

  // --------------------------------------------------------------------------
  // Rank totals and threshold crossings
  // --------------------------------------------------------------------------

  reg  [15:0] rank_total_q [0:7];
  reg  [7:0]  crossed_q;
  integer     rank;

  always @(posedge clk) begin
    if (!rst_n) begin
      for (rank = 0; rank < 8; rank = rank + 1)
        rank_total_q[rank] <= 16'd0;
      crossed_q <= 8'd0;
    end else begin
      for (rank = 0; rank < 8; rank = rank + 1)
        crossed_q[rank] <= (rank_total_q[rank] > threshold[16*rank +: 16]);
      for (rank = 0; rank < 8; rank = rank + 1) begin
        if ((a_increment_q & (a_rank_q == rank[2:0])) & (b_increment_q & (b_rank_q == rank[2:0])))
          rank_total_q[rank] <= (rank_total_q[rank] >= 16'hFFFE) ? 16'hFFFF : rank_total_q[rank] + 16'd2;
        else if ((a_increment_q & (a_rank_q == rank[2:0])) | (b_increment_q & (b_rank_q == rank[2:0])))
          rank_total_q[rank] <= (rank_total_q[rank] == 16'hFFFF) ? 16'hFFFF : rank_total_q[rank] + 16'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Spare state
  // --------------------------------------------------------------------------

  localparam FREE    = 2'd0;
  localparam COPYING = 2'd1;
  localparam HOLDING = 2'd2;

  reg [1:0]  state_q;
  reg [2:0]  owner_q;
  reg [2:0]  spare_q;
  reg [29:0] limit_q;
  reg [29:0] boundary_q;
  reg [29:0] next_read_q;
  reg [7:0]  pending_rank_q;
  reg        kick_seen_q;

  wire       kick = migrate_kick_valid & ~kick_seen_q;
  reg  [7:0] wanted;
  reg  [7:0] start_mask;
  reg        start;
  reg  [2:0] start_rank;

  always @(*) begin
    for (rank = 0; rank < 8; rank = rank + 1) begin
      wanted[rank] = (crossed_q[rank] | (kick & (migrate_kick_rank == rank[2:0])))
                   & (spare_rank != rank[2:0])
                   & ~((state_q != FREE) & (owner_q == rank[2:0]));
    end
    start_mask = (wanted | pending_rank_q) & ~(8'd1 << spare_rank);
    start      = (state_q == FREE) & spare_enable & (|start_mask);
    start_rank = 3'd0;
    for (rank = 7; rank >= 0; rank = rank - 1) begin
      if (start_mask[rank])
        start_rank = rank[2:0];
    end
  end

  wire [7:0] newly_pending = start ? 8'd0 : (wanted & ~pending_rank_q);

  // a rank holds at most 2^29 lines
  wire [29:0] rank_limit = (rank_lines_log2 > 5'd29) ? 30'h2000_0000 : (30'd1 << rank_lines_log2);

  reg pending_event_q;
  reg pending_event_hold_q;
  reg done_event_q;
  reg done_event_hold_q;
  reg failure_event_q;
  reg failure_event_hold_q;

  wire finished = (state_q == COPYING) & (boundary_q == limit_q);

  always @(posedge clk) begin
    if (!rst_n) begin
      state_q        <= FREE;
      owner_q        <= 3'd0;
      spare_q        <= 3'd0;
      limit_q        <= 30'd0;
      pending_rank_q <= 8'd0;
      kick_seen_q    <= 1'b0;
    end else begin
      kick_seen_q    <= migrate_kick_valid;
      pending_rank_q <= (pending_rank_q | newly_pending) & ~(start ? (8'd1 << start_rank) : 8'd0);
      if (start) begin
        state_q <= COPYING;
        owner_q <= start_rank;
        spare_q <= spare_rank;
        limit_q <= rank_limit;
      end else if (finished) begin
        state_q <= HOLDING;
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      pending_event_q      <= 1'b0;
      pending_event_hold_q <= 1'b0;
      done_event_q         <= 1'b0;
      done_event_hold_q    <= 1'b0;
      failure_event_q      <= 1'b0;
      failure_event_hold_q <= 1'b0;
    end else begin
      pending_event_q      <= |newly_pending;
      pending_event_hold_q <= pending_event_q;
      done_event_q         <= finished;
      done_event_hold_q    <= done_event_q;
      failure_event_q      <= a_failure_q | b_failure_q;
      failure_event_hold_q <= failure_event_q;
    end
  end

  assign event_pending       = pending_event_q | pending_event_hold_q;
  assign event_migrate_done  = done_event_q | done_event_hold_q;
  assign event_uncorrectable = failure_event_q | failure_event_hold_q;

  assign spare_state   = state_q;
  assign spare_owner   = owner_q;
  assign spare_pending = pending_rank_q;

  genvar slice;
  generate
    for (slice = 0; slice < 8; slice = slice + 1) begin : g_boundary
      assign boundary[30*slice +: 30] = ((state_q != FREE) & (owner_q == slice)) ? boundary_q : 30'd0;
    end
  endgenerate

  assign remap_active   = (state_q != FREE);
  assign remap_rank     = owner_q;
  assign remap_spare    = spare_q;
  assign remap_boundary = boundary_q;

  // --------------------------------------------------------------------------
  // Copy reads
  // --------------------------------------------------------------------------

  reg        arm_valid_q;
  reg [28:0] arm_line_q;
  reg [5:0]  arm_entry_q;
  reg        read_valid_q;
  reg [28:0] read_line_q;
  reg [5:0]  read_entry_q;
  reg [31:0] cbuf_a_busy_q;
  reg [31:0] cbuf_b_busy_q;

  // The next line's slot and the rank end are looked up a cycle ahead, so
  // the insert decision is made from flops.
  reg         next_busy_q;
  reg         next_last_q;
  reg  [31:0] cbuf_a_busy_next;
  reg  [31:0] cbuf_b_busy_next;
  reg  [29:0] next_read_next;
  reg  [29:0] limit_next;

  wire next_lane = next_read_q[0];
  wire [4:0] next_slot = next_read_q[5:1];

  // A line enters the window and waits a cycle in the arm register before
  // its copy read can be granted, so every host command in H1 has compared
  // against it first. Neither step waits for a grant in the same cycle.
  assign window_insert_valid = (state_q == COPYING) & ~next_last_q & ~window_full & ~next_busy_q & ~arm_valid_q;
  assign window_insert_line  = next_read_q[28:0];

  always @(*) begin
    cbuf_a_busy_next = cbuf_a_busy_q;
    cbuf_b_busy_next = cbuf_b_busy_q;
    if (cbuf_a_free_valid)
      cbuf_a_busy_next[cbuf_a_free_slot] = 1'b0;
    if (cbuf_b_free_valid)
      cbuf_b_busy_next[cbuf_b_free_slot] = 1'b0;
    if (window_insert_valid & ~next_lane)
      cbuf_a_busy_next[next_slot] = 1'b1;
    if (window_insert_valid & next_lane)
      cbuf_b_busy_next[next_slot] = 1'b1;
    if (start)
      next_read_next = 30'd0;
    else if (window_insert_valid)
      next_read_next = next_read_q + 30'd1;
    else
      next_read_next = next_read_q;
    limit_next = start ? rank_limit : limit_q;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      next_busy_q <= 1'b0;
      next_last_q <= 1'b0;
    end else begin
      next_busy_q <= next_read_next[0] ? cbuf_b_busy_next[next_read_next[5:1]] : cbuf_a_busy_next[next_read_next[5:1]];
      next_last_q <= (next_read_next == limit_next);
    end
  end

  wire arm_move = arm_valid_q & ~read_valid_q;

  // the line checked is the one requesting in the next cycle
  assign copy_read_addr  = {owner_q, read_valid_q ? read_line_q : arm_line_q};
  assign copy_read_valid = read_valid_q & ~copy_read_conflict;
  assign copy_read_entry = read_entry_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      arm_valid_q   <= 1'b0;
      arm_line_q    <= 29'd0;
      arm_entry_q   <= 6'd0;
      read_valid_q  <= 1'b0;
      read_line_q   <= 29'd0;
      read_entry_q  <= 6'd0;
      next_read_q   <= 30'd0;
      cbuf_a_busy_q <= 32'd0;
      cbuf_b_busy_q <= 32'd0;
    end else begin
      next_read_q   <= next_read_next;
      cbuf_a_busy_q <= cbuf_a_busy_next;
      cbuf_b_busy_q <= cbuf_b_busy_next;

      if (window_insert_valid) begin
        arm_valid_q <= 1'b1;
        arm_line_q  <= next_read_q[28:0];
        arm_entry_q <= window_insert_index;
      end else if (arm_move) begin
        arm_valid_q <= 1'b0;
      end

      if (arm_move) begin
        read_valid_q <= 1'b1;
        read_line_q  <= arm_line_q;
        read_entry_q <= arm_entry_q;
      end else if (copy_read_grant) begin
        read_valid_q <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Spare writes in address order
  // --------------------------------------------------------------------------

  // The oldest line in the window is always the boundary line. The
  // conflict check is a cycle behind, so no spare write goes out in the
  // cycle after the boundary moves.
  reg spare_write_granted_q;

  assign copy_write_addr   = {owner_q, boundary_q[28:0]};
  assign spare_write_valid = (state_q == COPYING) & window_head_valid & window_head_landed & ~copy_write_conflict
                           & ~spare_write_granted_q;
  assign spare_write_addr  = {spare_q, boundary_q[28:0]};
  assign spare_write_slot  = boundary_q[5:1];
  assign window_remove     = spare_write_grant;

  always @(posedge clk) begin
    if (!rst_n) begin
      boundary_q            <= 30'd0;
      spare_write_granted_q <= 1'b0;
    end else begin
      spare_write_granted_q <= spare_write_grant;
      if (start)
        boundary_q <= 30'd0;
      else if (spare_write_grant)
        boundary_q <= boundary_q + 30'd1;
    end
  end

endmodule
