module top (input logic clk, input logic a, input logic b, input logic c, output logic y, output logic q, output logic z);
  pick u_pick (.a(a), .b(b), .y(y));
  hold u_hold (.clk(clk), .d(a), .q(q));
  keep u_keep (.a(a), .b(b), .c(c), .y(z));
endmodule
