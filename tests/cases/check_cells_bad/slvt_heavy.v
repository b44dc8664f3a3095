module slvt_stage (a, b, y);
  input a;
  input b;
  output y;
  wire n1;

  NAND2xp5_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_SL u_inv (.A(n1), .Y(y));
endmodule

module slvt_heavy (clk, a, b, q);
  input clk;
  input a;
  input b;
  output q;
  wire [1:0] y;
  wire d;

  slvt_stage u_stage0 (.a(a), .b(b), .y(y[0]));
  slvt_stage u_stage1 (.a(b), .b(a), .y(y[1]));
  XOR2xp5_ASAP7_75t_R u_xor (.A(y[0]), .B(y[1]), .Y(d));
  DFFHQNx1_ASAP7_75t_L u_flop (.CLK(clk), .D(d), .QN(q));
  TAPCELL_ASAP7_75t_L u_tap ();
endmodule
