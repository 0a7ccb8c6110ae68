// ============================================================================
// ras_slot_pool.v    Free list of numbered slots, two returns
// ============================================================================

module ras_slot_pool #(
  parameter SLOTS = 31,
  parameter WIDTH = 5
) (
  input              clk,
  input              rst_n,

  input              alloc,
  input              free0_valid,
  input  [WIDTH-1:0] free0_slot,
  input              free1_valid,
  input  [WIDTH-1:0] free1_slot,

  output             slot_valid,
  output [WIDTH-1:0] slot
);

  reg  [SLOTS-1:0] free_q;
  reg              offer_valid_q;
  reg  [WIDTH-1:0] offer_q;

  // --------------------------------------------------------------------------
  // Next offer
  // --------------------------------------------------------------------------

  // The search leaves out the slot on offer, so its result is still free
  // when that slot is taken in this cycle. The take only picks the result.
  reg  [SLOTS-1:0] search;
  reg              found;
  reg  [WIDTH-1:0] found_slot;
  integer          index;

  always @(*) begin
    search = free_q;
    if (offer_valid_q)
      search[offer_q] = 1'b0;
    found      = 1'b0;
    found_slot = {WIDTH{1'b0}};
    for (index = SLOTS - 1; index >= 0; index = index - 1) begin
      if (search[index]) begin
        found      = 1'b1;
        found_slot = index[WIDTH-1:0];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Free map
  // --------------------------------------------------------------------------

  wire take = alloc & offer_valid_q;

  reg [SLOTS-1:0] free_next;

  always @(*) begin
    free_next = free_q;
    if (take)
      free_next[offer_q] = 1'b0;
    if (free0_valid)
      free_next[free0_slot] = 1'b1;
    if (free1_valid)
      free_next[free1_slot] = 1'b1;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      free_q        <= {SLOTS{1'b1}};
      offer_valid_q <= 1'b0;
      offer_q       <= {WIDTH{1'b0}};
    end else begin
      free_q <= free_next;
      if (take | ~offer_valid_q) begin
        offer_valid_q <= found;
        offer_q       <= found_slot;
      end
    end
  end

  assign slot_valid = offer_valid_q;
  assign slot       = offer_q;

endmodule
