// ----------------------------------------------------------------------------
// ras_rsp.v  Read line assembly and mesh return
// ----------------------------------------------------------------------------

module ras_rsp (
  input          clk,
  input          rst_n,
  input          scan_en,
  input          rst_gate_n,
  input          a_valid,
  input          a_second,
  input  [255:0] a_data,
  input          a_poison,
  input  [11:0]  a_tag,
  input          b_valid,
  input          b_second,
  input  [255:0] b_data,
  input          b_poison,
  input  [11:0]  b_tag,
  output         mesh_rsp_valid,
  output [511:0] mesh_rsp_data,
  output [11:0]  mesh_rsp_tag,
  output         mesh_rsp_poison
);

  // ==========================================================================
  // Lane a assembly
  // ==========================================================================

  wire a_first_load = a_valid && !a_second;
  wire a_line_load  = a_valid && a_second;
  wire a_first_gclk;
  wire a_line_gclk;

  ras_clock_gate u_cg_a_first (
    .clk     (clk),
    .enable  (a_first_load),
    .scan_en (scan_en),
    .gclk    (a_first_gclk)
  );

  ras_clock_gate u_cg_a_line (
    .clk     (clk),
    .enable  (a_line_load),
    .scan_en (scan_en),
    .gclk    (a_line_gclk)
  );

  reg  [255:0] a_first_data;
  reg          a_first_poison;
  reg  [511:0] a_line_data;
  reg  [11:0]  a_line_tag;
  reg          a_line_poison;

  always @(posedge a_first_gclk) begin
    a_first_data   <= a_data;
    a_first_poison <= a_poison;
  end

  always @(posedge a_line_gclk) begin
    a_line_data   <= {a_data, a_first_data};
    a_line_tag    <= a_tag;
    a_line_poison <= a_poison || a_first_poison;
  end

  // ==========================================================================
  // Lane b assembly
  // ==========================================================================

  wire b_first_load = b_valid && !b_second;
  wire b_line_load  = b_valid && b_second;
  wire b_first_gclk;
  wire b_line_gclk;

  ras_clock_gate u_cg_b_first (
    .clk     (clk),
    .enable  (b_first_load),
    .scan_en (scan_en),
    .gclk    (b_first_gclk)
  );

  ras_clock_gate u_cg_b_line (
    .clk     (clk),
    .enable  (b_line_load),
    .scan_en (scan_en),
    .gclk    (b_line_gclk)
  );

  reg  [255:0] b_first_data;
  reg          b_first_poison;
  reg  [511:0] b_line_data;
  reg  [11:0]  b_line_tag;
  reg          b_line_poison;

  always @(posedge b_first_gclk) begin
    b_first_data   <= b_data;
    b_first_poison <= b_poison;
  end

  always @(posedge b_line_gclk) begin
    b_line_data   <= {b_data, b_first_data};
    b_line_tag    <= b_tag;
    b_line_poison <= b_poison || b_first_poison;
  end

  // ==========================================================================
  // Lane arbitration
  // ==========================================================================

  // Lane a always wins, so its line leaves one cycle after it is formed. A
  // lane b line waits at most one cycle, because lane a completes at most
  // every second cycle, and that is before lane b can complete again.
  reg  a_pending;
  reg  b_pending;

  wire take_a = a_pending;
  wire take_b = b_pending && !a_pending;

  always @(posedge clk) begin
    if (!rst_n) begin
      a_pending <= 1'b0;
      b_pending <= 1'b0;
    end else begin
      a_pending <= a_line_load;
      b_pending <= b_line_load || (b_pending && !take_b);
    end
  end

  // ==========================================================================
  // Mesh return register
  // ==========================================================================

  wire rsp_load = take_a || take_b;
  wire rsp_gclk;

  ras_clock_gate u_cg_rsp (
    .clk     (clk),
    .enable  (rsp_load),
    .scan_en (scan_en),
    .gclk    (rsp_gclk)
  );

  reg  [511:0] rsp_data;
  reg  [11:0]  rsp_tag;
  reg          rsp_poison;
  reg          rsp_valid;

  always @(posedge rsp_gclk) begin
    rsp_data   <= take_a ? a_line_data   : b_line_data;
    rsp_tag    <= take_a ? a_line_tag    : b_line_tag;
    rsp_poison <= take_a ? a_line_poison : b_line_poison;
  end

  always @(posedge clk) begin
    if (!rst_n)
      rsp_valid <= 1'b0;
    else
      rsp_valid <= rsp_load;
  end

  // The valid output drops as soon as the core reset asserts, before the
  // synchronous clear of rsp_valid at the next edge.
  assign mesh_rsp_valid  = rsp_valid && rst_gate_n;
  assign mesh_rsp_data   = rsp_data;
  assign mesh_rsp_tag    = rsp_tag;
  assign mesh_rsp_poison = rsp_poison;

endmodule
