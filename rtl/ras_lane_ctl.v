// ============================================================================
// ras_lane_ctl.v    Lane order entries, decoder sideband, landing
// ============================================================================

module ras_lane_ctl (
  input          clk,
  input          rst_n,
  input          quiet,

  input          ord_valid,
  input          ord_write,
  input  [9:0]   ord_tag,

  output [6:0]   push_id,
  input  [2:0]   push_rank,
  output [6:0]   head_id,
  input  [1:0]   head_kind,
  input  [11:0]  head_tag,
  input  [4:0]   head_bank,

  input  [7:0]   erase_valid,
  input  [31:0]  erase_dev,

  input          lane_valid,
  input          lane_second,
  output         run,

  output         dec_in_valid,
  output         dec_in_erase_valid,
  output [3:0]   dec_in_erase_dev,
  input          dec_out_valid,
  input          dec_out_corrected,
  input          dec_out_uncorrectable,

  output         rsp_valid,
  output         rsp_second,
  output         rsp_poison,
  output [11:0]  rsp_tag,

  output         wbuf_land_valid,
  input          wbuf_land_stall,
  output         cbuf_land_valid,
  input          cbuf_land_stall,
  output [4:0]   land_slot,
  output         land_second,
  output         land_poison,

  output [5:0]   window_index,
  output [5:0]   window_next_index,
  input          window_merged,
  output         window_landed,

  output         line_valid,
  output         line_corrected,
  output         line_uncorrectable,
  output [7:0]   line_index,
  output         line_scrub,
  input          count_full,

  output         release_valid,
  output [6:0]   release_id,

  output         wbuf_launch_valid,
  output         cbuf_launch_valid,
  output [4:0]   launch_slot,
  input          wbuf_out_valid,
  input  [255:0] wbuf_out_data,
  input          cbuf_out_valid,
  input  [255:0] cbuf_out_data,
  input          cbuf_out_poison,
  output         enc_in_valid,
  output [255:0] enc_in_data,
  output         enc_in_poison,

  output         wbuf_free_valid,
  output         cbuf_free_valid,
  output [4:0]   free_slot
);

  localparam KIND_HOST  = 2'd0;
  localparam KIND_SCRUB = 2'd1;
  localparam KIND_COPY  = 2'd2;

  // --------------------------------------------------------------------------
  // Order entry input register
  // --------------------------------------------------------------------------

  reg       ord_valid_q;
  reg       ord_write_q;
  reg [9:0] ord_tag_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      ord_valid_q <= 1'b0;
      ord_write_q <= 1'b0;
      ord_tag_q   <= 10'd0;
    end else begin
      ord_valid_q <= ord_valid & ~quiet;
      ord_write_q <= ord_write;
      ord_tag_q   <= ord_tag;
    end
  end

  // --------------------------------------------------------------------------
  // Write launch
  // --------------------------------------------------------------------------

  wire launch = ord_valid_q & ord_write_q;

  assign wbuf_launch_valid = launch & ~ord_tag_q[5];
  assign cbuf_launch_valid = launch & ord_tag_q[5];
  assign launch_slot       = ord_tag_q[4:0];
  assign wbuf_free_valid   = wbuf_launch_valid;
  assign cbuf_free_valid   = cbuf_launch_valid;
  assign free_slot         = ord_tag_q[4:0];

  assign enc_in_valid  = wbuf_out_valid | cbuf_out_valid;
  assign enc_in_data   = cbuf_out_valid ? cbuf_out_data : wbuf_out_data;
  assign enc_in_poison = cbuf_out_valid & cbuf_out_poison;

  // --------------------------------------------------------------------------
  // Read order queue
  // --------------------------------------------------------------------------

  // The rank is looked up as the entry is queued, in time for the erase
  // input. The rest of the context is looked up from the head register,
  // which holds the oldest entry ahead of the 64 behind it. With the head,
  // the queue holds every read entry of the lane's 64 read IDs, so no entry
  // that the interface lets wait is dropped.
  assign push_id = ord_tag_q[6:0];

  wire push = ord_valid_q & ~ord_write_q;

  reg [6:0]  queue_id_q   [0:63];
  reg [2:0]  queue_rank_q [0:63];
  reg [6:0]  queue_read_q;
  reg [6:0]  queue_write_q;
  reg        head_valid_q;
  reg [6:0]  head_id_q;
  reg [2:0]  head_rank_q;

  wire queue_empty = (queue_read_q == queue_write_q);
  wire queue_full  = (queue_read_q[5:0] == queue_write_q[5:0]) & (queue_read_q[6] != queue_write_q[6]);

  assign head_id = head_id_q;

  // --------------------------------------------------------------------------
  // Pairing halves with order entries
  // --------------------------------------------------------------------------

  // A first half with no entry waiting (or inside the quiet window) is
  // dropped together with its second half.
  reg        keep_q;
  reg [6:0]  line_id_q;
  reg [1:0]  line_kind_q;
  reg [11:0] line_tag_q;
  reg [2:0]  line_rank_q;
  reg [4:0]  line_bank_q;

  wire first_half = lane_valid & ~lane_second;
  wire first_keep = head_valid_q & ~quiet;
  wire pop        = run & first_half & first_keep;

  wire head_load  = pop | ~head_valid_q;
  wire queue_take = head_load & ~queue_empty;
  wire push_head  = head_load & queue_empty & push;
  wire push_queue = push & ~push_head & ~queue_full;

  always @(posedge clk) begin
    if (push_queue) begin
      queue_id_q[queue_write_q[5:0]]   <= ord_tag_q[6:0];
      queue_rank_q[queue_write_q[5:0]] <= push_rank;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      queue_read_q  <= 7'd0;
      queue_write_q <= 7'd0;
      head_valid_q  <= 1'b0;
      head_id_q     <= 7'd0;
      head_rank_q   <= 3'd0;
      keep_q        <= 1'b0;
    end else begin
      if (push_queue)
        queue_write_q <= queue_write_q + 7'd1;
      if (queue_take)
        queue_read_q <= queue_read_q + 7'd1;
      if (head_load) begin
        head_valid_q <= queue_take | push_head;
        head_id_q    <= queue_take ? queue_id_q[queue_read_q[5:0]] : ord_tag_q[6:0];
        head_rank_q  <= queue_take ? queue_rank_q[queue_read_q[5:0]] : push_rank;
      end
      if (run & first_half)
        keep_q <= first_keep;
    end
  end

  always @(posedge clk) begin
    if (pop) begin
      line_id_q   <= head_id_q;
      line_kind_q <= head_kind;
      line_tag_q  <= head_tag;
      line_rank_q <= head_rank_q;
      line_bank_q <= head_bank;
    end
  end

  wire        in_keep = lane_second ? keep_q : first_keep;
  wire [6:0]  in_id   = lane_second ? line_id_q : head_id_q;
  wire [1:0]  in_kind = lane_second ? line_kind_q : head_kind;
  wire [11:0] in_tag  = lane_second ? line_tag_q : head_tag;
  wire [2:0]  in_rank = lane_second ? line_rank_q : head_rank_q;
  wire [4:0]  in_bank = lane_second ? line_bank_q : head_bank;

  assign dec_in_valid       = lane_valid & in_keep;
  assign dec_in_erase_valid = erase_valid[in_rank];
  assign dec_in_erase_dev   = erase_dev[4*in_rank +: 4];

  // --------------------------------------------------------------------------
  // Sideband alongside the decoder
  // --------------------------------------------------------------------------

  reg        side_valid_q  [0:2];
  reg        side_second_q [0:2];
  reg [6:0]  side_id_q     [0:2];
  reg [1:0]  side_kind_q   [0:2];
  reg [11:0] side_tag_q    [0:2];
  reg [2:0]  side_rank_q   [0:2];
  reg [4:0]  side_bank_q   [0:2];

  integer stage;

  always @(posedge clk) begin
    if (!rst_n) begin
      for (stage = 0; stage < 3; stage = stage + 1)
        side_valid_q[stage] <= 1'b0;
    end else if (run) begin
      side_valid_q[0] <= dec_in_valid;
      for (stage = 1; stage < 3; stage = stage + 1)
        side_valid_q[stage] <= side_valid_q[stage-1];
    end
  end

  always @(posedge clk) begin
    if (run) begin
      side_second_q[0] <= lane_second;
      side_id_q[0]     <= in_id;
      side_kind_q[0]   <= in_kind;
      side_tag_q[0]    <= in_tag;
      side_rank_q[0]   <= in_rank;
      side_bank_q[0]   <= in_bank;
      for (stage = 1; stage < 3; stage = stage + 1) begin
        side_second_q[stage] <= side_second_q[stage-1];
        side_id_q[stage]     <= side_id_q[stage-1];
        side_kind_q[stage]   <= side_kind_q[stage-1];
        side_tag_q[stage]    <= side_tag_q[stage-1];
        side_rank_q[stage]   <= side_rank_q[stage-1];
        side_bank_q[stage]   <= side_bank_q[stage-1];
      end
    end
  end

  wire        out_valid  = dec_out_valid & side_valid_q[2];
  wire        out_second = side_second_q[2];
  wire [1:0]  out_kind   = side_kind_q[2];
  wire [11:0] out_tag    = side_tag_q[2];

  // --------------------------------------------------------------------------
  // Line status
  // --------------------------------------------------------------------------

  reg first_corrected_q;
  reg first_uncorrectable_q;

  always @(posedge clk) begin
    if (run & out_valid & ~out_second) begin
      first_corrected_q     <= dec_out_corrected;
      first_uncorrectable_q <= dec_out_uncorrectable;
    end
  end

  wire any_uncorrectable = first_uncorrectable_q | dec_out_uncorrectable;
  wire any_corrected     = first_corrected_q | dec_out_corrected;
  wire line_end          = out_valid & out_second;

  assign line_uncorrectable = any_uncorrectable;
  assign line_corrected     = any_corrected & ~any_uncorrectable;
  assign line_index         = {side_rank_q[2], side_bank_q[2]};

  // A pending count is nearly full: hold a corrected line at the decoder
  // output rather than lose its increment. Landing it again while held
  // writes the same half twice, which is harmless.
  wire count_hold = line_end & line_corrected & count_full;

  // --------------------------------------------------------------------------
  // Routing by kind
  // --------------------------------------------------------------------------

  wire is_host  = (out_kind == KIND_HOST);
  wire is_scrub = (out_kind == KIND_SCRUB);
  wire is_copy  = (out_kind == KIND_COPY);

  assign window_index      = out_tag[5:0];
  assign window_next_index = side_tag_q[1][5:0];

  assign wbuf_land_valid = out_valid & is_scrub;
  assign cbuf_land_valid = out_valid & is_copy & ~window_merged;
  assign land_slot       = is_scrub ? 5'd31 : side_bank_q[2];
  assign land_second     = out_second;
  assign land_poison     = out_second ? any_uncorrectable : dec_out_uncorrectable;

  wire land_stall = (wbuf_land_valid & wbuf_land_stall) | (cbuf_land_valid & cbuf_land_stall);

  assign run = ~(land_stall | count_hold);

  assign rsp_valid  = out_valid & is_host & run;
  assign rsp_second = out_second;
  assign rsp_poison = dec_out_uncorrectable;
  assign rsp_tag    = out_tag;

  assign window_landed = line_end & is_copy & run;
  assign line_valid    = line_end & run;
  assign line_scrub    = line_end & is_scrub & run;
  assign release_valid = line_end & run;
  assign release_id    = side_id_q[2];

endmodule
