// ----------------------------------------------------------------------------
// ras_rs_enc.v  RS(10,8) half encoder with poison signature
// ----------------------------------------------------------------------------

module ras_rs_enc (
  input          clk,
  input          rst_n,
  input          scan_en,
  input          in_valid,
  input  [255:0] in_data,
  input          in_poison,
  output         out_valid,
  output [319:0] out_data
);

  // ==========================================================================
  // Check symbol coefficients
  // ==========================================================================

  // p8 = sum d_i * P8_COEF[i] and p9 = sum d_i * P9_COEF[i] give S0 = S1 = 0
  // over GF(2^8) with polynomial 0x11D. Symbol i sits in bits 8*i.
  localparam [63:0] P8_COEF = 64'h8F_C8_65_BD_D1_E7_FC_7F;
  localparam [63:0] P9_COEF = 64'h8E_C9_64_BC_D0_E6_FD_7E;

  function [7:0] gf_multiply;
    input [7:0] a;
    input [7:0] b;
    reg   [7:0] shifted;
    integer bit_index;
    begin
      gf_multiply = 8'h00;
      shifted     = a;
      for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin
        if (b[bit_index])
          gf_multiply = gf_multiply ^ shifted;
        shifted = {shifted[6:0], 1'b0} ^ (shifted[7] ? 8'h1D : 8'h00);
      end
    end
  endfunction

  function [7:0] check_symbol;
    input [63:0] data;
    input [63:0] coefficients;
    integer position;
    begin
      check_symbol = 8'h00;
      for (position = 0; position < 8; position = position + 1)
        check_symbol = check_symbol ^ gf_multiply(data[8*position +: 8], coefficients[8*position +: 8]);
    end
  endfunction

  // ==========================================================================
  // Codewords in PHY order
  // ==========================================================================

  // A poisoned line has 0xFF added to both check symbols, which leaves S0 = 0
  // and S1 != 0, so every codeword of it reads back uncorrectable.
  wire [7:0]   poison_mask = {8{in_poison}};
  wire [319:0] phy_next;

  genvar k;
  genvar i;

  generate
    for (k = 0; k < 4; k = k + 1) begin : g_codeword
      wire [63:0] data = in_data[64*k +: 64];

      for (i = 0; i < 8; i = i + 1) begin : g_data
        assign phy_next[32*i + 8*k +: 8] = data[8*i +: 8];
      end

      assign phy_next[32*8 + 8*k +: 8] = check_symbol(data, P8_COEF) ^ poison_mask;
      assign phy_next[32*9 + 8*k +: 8] = check_symbol(data, P9_COEF) ^ poison_mask;
    end
  endgenerate

  // ==========================================================================
  // Output register
  // ==========================================================================

  wire data_gclk;

  ras_clock_gate u_cg_data (
    .clk     (clk),
    .enable  (in_valid),
    .scan_en (scan_en),
    .gclk    (data_gclk)
  );

  reg  [319:0] data_q;
  reg          valid_q;

  always @(posedge data_gclk) begin
    data_q <= phy_next;
  end

  always @(posedge clk) begin
    if (!rst_n)
      valid_q <= 1'b0;
    else
      valid_q <= in_valid;
  end

  assign out_valid = valid_q;
  assign out_data  = data_q;

endmodule
