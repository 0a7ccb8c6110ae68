// ============================================================================
// ras_copy_window.v    Copy lines in flight, compare and merge marks
// ============================================================================

module ras_copy_window #(
  parameter DEPTH = 32
) (
  input         clk,
  input         rst_n,

  input         insert_valid,
  input  [28:0] insert_line,
  output [5:0]  insert_index,
  output        full,

  output        head_valid,
  output        head_landed,
  input         remove,

  input         compare_valid,
  input  [28:0] compare_line,
  output        hit,
  input         merge_start,

  input  [5:0]  land_a_index,
  input  [5:0]  land_a_next_index,
  input         land_a_advance,
  output        land_a_merged,
  input         land_a_done,
  input  [5:0]  land_b_index,
  input  [5:0]  land_b_next_index,
  input         land_b_advance,
  output        land_b_merged,
  input         land_b_done
);

  // Pointers are as wide as the depth needs, so a power-of-two depth has no
  // index past the last entry.
  localparam INDEX_BITS = $clog2(DEPTH);
  localparam [INDEX_BITS-1:0] LAST = DEPTH - 1;

  reg  [DEPTH-1:0] valid_q;
  reg  [DEPTH-1:0] landed_q;
  reg  [DEPTH-1:0] merged_q;
  reg  [28:0]      line_q [0:DEPTH-1];
  reg  [INDEX_BITS-1:0] head_q;
  reg  [INDEX_BITS-1:0] tail_q;
  reg  [6:0]       count_q;

  // --------------------------------------------------------------------------
  // Compare against every entry
  // --------------------------------------------------------------------------

  wire [DEPTH-1:0] match;

  genvar entry;
  generate
    for (entry = 0; entry < DEPTH; entry = entry + 1) begin : g_match
      assign match[entry] = valid_q[entry] & (line_q[entry] == compare_line);
    end
  endgenerate

  assign hit = compare_valid & (|match);

  // --------------------------------------------------------------------------
  // Pointers
  // --------------------------------------------------------------------------

  wire [INDEX_BITS-1:0] head_next = (head_q == LAST) ? {INDEX_BITS{1'b0}} : head_q + 1'b1;
  wire [INDEX_BITS-1:0] tail_next = (tail_q == LAST) ? {INDEX_BITS{1'b0}} : tail_q + 1'b1;

  wire [INDEX_BITS-1:0] land_a_entry = land_a_index[INDEX_BITS-1:0];
  wire [INDEX_BITS-1:0] land_b_entry = land_b_index[INDEX_BITS-1:0];
  wire [INDEX_BITS-1:0] land_a_next  = land_a_next_index[INDEX_BITS-1:0];
  wire [INDEX_BITS-1:0] land_b_next  = land_b_next_index[INDEX_BITS-1:0];

  assign insert_index = {{(6-INDEX_BITS){1'b0}}, tail_q};
  assign full         = (count_q == DEPTH);
  // The head's landed bit is registered and so a cycle late. After a
  // removal it still names the old head for one cycle, in which the copy
  // engine sends no spare write.
  reg head_landed_q;

  always @(posedge clk) begin
    if (!rst_n)
      head_landed_q <= 1'b0;
    else
      head_landed_q <= valid_q[head_q] & landed_q[head_q];
  end

  assign head_valid   = (count_q != 7'd0);
  assign head_landed  = head_landed_q;

  // The merge mark of the line at each decoder output is registered, for
  // the line there in the next cycle. It lags a new mark by one cycle. That
  // is safe because the merge's fill starts a cycle after its mark and
  // yields the buffer port to a landing, so it always writes last.
  reg land_a_merged_q;
  reg land_b_merged_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      land_a_merged_q <= 1'b0;
      land_b_merged_q <= 1'b0;
    end else begin
      land_a_merged_q <= land_a_advance ? merged_q[land_a_next] : merged_q[land_a_entry];
      land_b_merged_q <= land_b_advance ? merged_q[land_b_next] : merged_q[land_b_entry];
    end
  end

  assign land_a_merged = land_a_merged_q;
  assign land_b_merged = land_b_merged_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      head_q  <= {INDEX_BITS{1'b0}};
      tail_q  <= {INDEX_BITS{1'b0}};
      count_q <= 7'd0;
    end else begin
      if (insert_valid)
        tail_q <= tail_next;
      if (remove)
        head_q <= head_next;
      count_q <= count_q + {6'd0, insert_valid} - {6'd0, remove};
    end
  end

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------

  integer index;

  always @(posedge clk) begin
    if (!rst_n) begin
      valid_q  <= {DEPTH{1'b0}};
      landed_q <= {DEPTH{1'b0}};
      merged_q <= {DEPTH{1'b0}};
    end else begin
      for (index = 0; index < DEPTH; index = index + 1) begin
        if (merge_start & match[index])
          merged_q[index] <= 1'b1;
        if ((land_a_done & (land_a_entry == index[INDEX_BITS-1:0])) | (land_b_done & (land_b_entry == index[INDEX_BITS-1:0])))
          landed_q[index] <= 1'b1;
      end
      if (remove)
        valid_q[head_q] <= 1'b0;
      if (insert_valid) begin
        valid_q[tail_q]  <= 1'b1;
        landed_q[tail_q] <= 1'b0;
        merged_q[tail_q] <= 1'b0;
      end
    end
  end

  // The free entry at the tail takes the next line in every cycle, and
  // only its valid bit waits for the insert.
  always @(posedge clk) begin
    if (~full)
      line_q[tail_q] <= insert_line;
  end

endmodule
