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
  // It is a tree of pairs, lowest slot first, to keep it log deep.
  localparam SIZE = 1 << WIDTH;

  reg  [SIZE-1:0]  node_valid;
  reg  [WIDTH-1:0] node_slot [0:SIZE-1];
  reg              found;
  reg  [WIDTH-1:0] found_slot;
  integer          node;
  integer          width;

  always @(*) begin
    node_valid = {SIZE{1'b0}};
    node_valid[SLOTS-1:0] = free_q;
    if (offer_valid_q)
      node_valid[offer_q] = 1'b0;
    for (node = 0; node < SIZE; node = node + 1)
      node_slot[node] = node[WIDTH-1:0];
    for (width = SIZE / 2; width >= 1; width = width / 2) begin
      for (node = 0; node < width; node = node + 1) begin
        node_slot[node]  = node_valid[2*node] ? node_slot[2*node] : node_slot[2*node+1];
        node_valid[node] = node_valid[2*node] | node_valid[2*node+1];
      end
    end
    found      = node_valid[0];
    found_slot = node_slot[0];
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
