module small(clk_core, din, dout);
  input clk_core;
  input din;
  output dout;
  wire q_n;
  DFFHQNx1_ASAP7_75t_R \u_alpha/data_q[0]$_DFF_P_  (
    .CLK(clk_core),
    .D(din),
    .QN(q_n)
  );
  NAND7x1_ASAP7_75t_R _000002_ (
    .A(q_n),
    .Y(dout)
  );
endmodule
