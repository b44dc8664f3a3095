module \pick$top.u_pick (a, b, y);
  input a;
  wire a;
  input b;
  wire b;
  output y;
  wire y;
  AND2x2_ASAP7_75t_R _0_ (
    .A(a),
    .B(b),
    .Y(y)
  );
endmodule

module \hold$top.u_hold (clk, d, q);
  input clk;
  wire clk;
  input d;
  wire d;
  output q;
  wire q;
  wire _0_;
  DFFHQNx1_ASAP7_75t_L \state$_DFF_P_  (
    .CLK(clk),
    .D(d),
    .QN(_0_)
  );
  INVx1_ASAP7_75t_R _1_ (
    .A(_0_),
    .Y(q)
  );
endmodule

module top (clk, a, b, y, q);
  input clk;
  wire clk;
  input a;
  wire a;
  input b;
  wire b;
  output y;
  wire y;
  output q;
  wire q;
  \pick$top.u_pick  u_pick (
    .a(a),
    .b(b),
    .y(y)
  );
  \hold$top.u_hold  u_hold (
    .clk(clk),
    .d(a),
    .q(q)
  );
endmodule
