// ----------------------------------------------------------------------------
// ras_rs_dec.v  RS(10,8) half decoder with erasure, three stages
// ----------------------------------------------------------------------------

module ras_rs_dec (
  input          clk,
  input          rst_n,
  input          scan_en,
  input          run,
  input          in_valid,
  input  [319:0] in_data,
  input          in_erase_valid,
  input  [3:0]   in_erase_dev,
  output         out_valid,
  output [255:0] out_data,
  output         out_corrected,
  output         out_uncorrectable
);

  // ==========================================================================
  // GF(2^8) constant multiplies, polynomial 0x11D
  // ==========================================================================

  // alpha^0 .. alpha^16, alpha^n in bits 8*n
  localparam [135:0] ALPHA_POWER = {
    8'h4C, 8'h26, 8'h13, 8'h87, 8'hCD, 8'hE8, 8'h74, 8'h3A, 8'h1D,
    8'h80, 8'h40, 8'h20, 8'h10, 8'h08, 8'h04, 8'h02, 8'h01
  };

  // Each product bit is one flat XOR of input bits, so no chain of
  // doublings is built.
  function [7:0] times_alpha_power;
    input [7:0] x;
    input integer power;
    integer bit_index;
    begin
      times_alpha_power = 8'h00;
      for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1)
        if (x[bit_index])
          times_alpha_power = times_alpha_power ^ ALPHA_POWER[8*(bit_index + power) +: 8];
    end
  endfunction

  function [7:0] syndrome_weighted;
    input [79:0] word;
    integer position;
    begin
      syndrome_weighted = 8'h00;
      for (position = 0; position < 10; position = position + 1)
        syndrome_weighted = syndrome_weighted ^ times_alpha_power(word[8*position +: 8], position);
    end
  endfunction

  // ==========================================================================
  // Stage 1: syndromes
  // ==========================================================================

  wire [63:0]  syndrome_next;
  wire [9:0]   allowed_next;
  wire [255:0] data_next;

  genvar k;
  genvar j;

  generate
    for (k = 0; k < 4; k = k + 1) begin : g_syndrome
      wire [79:0] word;

      for (j = 0; j < 10; j = j + 1) begin : g_symbol
        assign word[8*j +: 8] = in_data[32*j + 8*k +: 8];
      end

      assign syndrome_next[16*k +: 8]     = word[79:72] ^ word[71:64] ^ word[63:56] ^ word[55:48] ^ word[47:40] ^
                                            word[39:32] ^ word[31:24] ^ word[23:16] ^ word[15:8]  ^ word[7:0];
      assign syndrome_next[16*k + 8 +: 8] = syndrome_weighted(word);
      assign data_next[64*k +: 64]        = word[63:0];
    end

    // With a failed device only its own position may be corrected.
    for (j = 0; j < 10; j = j + 1) begin : g_allowed
      assign allowed_next[j] = !in_erase_valid || (in_erase_dev == j);
    end
  endgenerate

  wire stage1_load = run && in_valid;
  wire stage1_gclk;

  ras_clock_gate u_cg_stage1 (
    .clk     (clk),
    .enable  (stage1_load),
    .scan_en (scan_en),
    .gclk    (stage1_gclk)
  );

  reg          stage1_valid;
  reg  [63:0]  stage1_syndrome;
  reg  [9:0]   stage1_allowed;
  reg  [255:0] stage1_data;

  always @(posedge stage1_gclk) begin
    stage1_syndrome <= syndrome_next;
    stage1_allowed  <= allowed_next;
    stage1_data     <= data_next;
  end

  // ==========================================================================
  // Stage 2: location and classification
  // ==========================================================================

  wire [39:0] hit_next;
  wire [3:0]  nonzero_next;
  wire [31:0] value_next;

  // S1 is compared with S0 * alpha^j at all ten positions at once. Stage 2
  // stops at the hit flags, and their OR moves to stage 3 to keep this
  // stage short.
  generate
    for (k = 0; k < 4; k = k + 1) begin : g_locate
      wire [7:0] s0         = stage1_syndrome[16*k +: 8];
      wire [7:0] s1         = stage1_syndrome[16*k + 8 +: 8];
      wire       s0_nonzero = |s0;

      for (j = 0; j < 10; j = j + 1) begin : g_position
        assign hit_next[10*k + j] = (s1 == times_alpha_power(s0, j)) && stage1_allowed[j] && s0_nonzero;
      end

      assign nonzero_next[k]      = s0_nonzero || (|s1);
      assign value_next[8*k +: 8] = s0;
    end
  endgenerate

  wire stage2_load = run && stage1_valid;
  wire stage2_gclk;

  ras_clock_gate u_cg_stage2 (
    .clk     (clk),
    .enable  (stage2_load),
    .scan_en (scan_en),
    .gclk    (stage2_gclk)
  );

  reg          stage2_valid;
  reg  [39:0]  stage2_hit;
  reg  [3:0]   stage2_nonzero;
  reg  [31:0]  stage2_value;
  reg  [255:0] stage2_data;

  always @(posedge stage2_gclk) begin
    stage2_hit     <= hit_next;
    stage2_nonzero <= nonzero_next;
    stage2_value   <= value_next;
    stage2_data    <= stage1_data;
  end

  // ==========================================================================
  // Stage 3: correction and half status
  // ==========================================================================

  wire [255:0] corrected_data;
  wire [3:0]   codeword_corrected;
  wire [3:0]   codeword_uncorrectable;

  // A nonzero S0 matches at most one position, so the value is added to at
  // most one symbol.
  generate
    for (k = 0; k < 4; k = k + 1) begin : g_correct
      for (j = 0; j < 8; j = j + 1) begin : g_symbol
        assign corrected_data[64*k + 8*j +: 8] = stage2_data[64*k + 8*j +: 8] ^
                                                 ({8{stage2_hit[10*k + j]}} & stage2_value[8*k +: 8]);
      end

      assign codeword_corrected[k]     = |stage2_hit[10*k +: 10];
      assign codeword_uncorrectable[k] = stage2_nonzero[k] && !codeword_corrected[k];
    end
  endgenerate

  wire half_uncorrectable = |codeword_uncorrectable;
  wire half_corrected     = (|codeword_corrected) && !half_uncorrectable;

  wire stage3_load = run && stage2_valid;
  wire stage3_gclk;

  ras_clock_gate u_cg_stage3 (
    .clk     (clk),
    .enable  (stage3_load),
    .scan_en (scan_en),
    .gclk    (stage3_gclk)
  );

  reg          stage3_valid;
  reg          stage3_corrected;
  reg          stage3_uncorrectable;
  reg  [255:0] stage3_data;

  always @(posedge stage3_gclk) begin
    stage3_data <= corrected_data;
  end

  // ==========================================================================
  // Valid and status flags
  // ==========================================================================

  always @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid         <= 1'b0;
      stage2_valid         <= 1'b0;
      stage3_valid         <= 1'b0;
      stage3_corrected     <= 1'b0;
      stage3_uncorrectable <= 1'b0;
    end else if (run) begin
      stage1_valid         <= in_valid;
      stage2_valid         <= stage1_valid;
      stage3_valid         <= stage2_valid;
      stage3_corrected     <= stage2_valid && half_corrected;
      stage3_uncorrectable <= stage2_valid && half_uncorrectable;
    end
  end

  assign out_valid         = stage3_valid;
  assign out_data          = stage3_data;
  assign out_corrected     = stage3_corrected;
  assign out_uncorrectable = stage3_uncorrectable;

endmodule
