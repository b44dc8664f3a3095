module chert_lane (clk, rd_valid, opnd_valid);
  input clk;
  input rd_valid;
  output opnd_valid;

  wire clock_0;
  wire clock_1;
  wire clock_2;
  wire clock_3;

  BUFx2_ASAP7_75t_R clock_buffer_0 (.A(clk), .Y(clock_0));
  BUFx2_ASAP7_75t_R clock_buffer_1 (.A(clock_0), .Y(clock_1));
  BUFx2_ASAP7_75t_R clock_buffer_2 (.A(clock_1), .Y(clock_2));
  BUFx2_ASAP7_75t_R clock_buffer_3 (.A(clock_2), .Y(clock_3));
  DFFHQNx1_ASAP7_75t_L capture (.CLK(clock_3), .D(rd_valid), .QN(opnd_valid));
endmodule
