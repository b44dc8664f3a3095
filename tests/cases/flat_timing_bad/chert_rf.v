module chert_rf (clk, op_valid, opnd_valid);
  input clk;
  input op_valid;
  output [3:0] opnd_valid;

  wire launch;

  DFFHQNx1_ASAP7_75t_L intake (.CLK(clk), .D(op_valid), .QN(launch));
  chert_lane u_lane0 (.clk(clk), .rd_valid(launch), .opnd_valid(opnd_valid[0]));
  chert_lane u_lane1 (.clk(clk), .rd_valid(launch), .opnd_valid(opnd_valid[1]));
  chert_lane u_lane2 (.clk(clk), .rd_valid(launch), .opnd_valid(opnd_valid[2]));
  chert_lane u_lane3 (.clk(clk), .rd_valid(launch), .opnd_valid(opnd_valid[3]));
endmodule
