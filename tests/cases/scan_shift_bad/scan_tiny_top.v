module scan_tiny_top (clk,
    scan_en,
    data,
    scan_in,
    scan_out);
 input clk;
 input scan_en;
 input data;
 input [4:0] scan_in;
 output [4:0] scan_out;

 wire \stage_q[0] ;
 wire \stage_q[1] ;
 wire stage_hold;
 wire scan_in_0_buffered;
 wire net1;
 wire net2;
 wire net3;
 wire net4;
 wire net5;
 wire net6;
 wire net7;
 wire net8;

 BUFx2_ASAP7_75t_R scan_in_0_buffer (.A(scan_in[0]),
    .Y(scan_in_0_buffered));
 SDFHx1_ASAP7_75t_R \stage[0]$_DFF_P_  (.CLK(clk),
    .QN(\stage_q[0] ),
    .D(data),
    .SE(scan_en),
    .SI(scan_in_0_buffered));
 HB1xp67_ASAP7_75t_R hold1 (.A(\stage_q[0] ),
    .Y(stage_hold));
 SDFHx1_ASAP7_75t_R \stage[1]$_DFF_P_  (.CLK(clk),
    .QN(\stage_q[1] ),
    .D(\stage_q[0] ),
    .SE(scan_en),
    .SI(stage_hold));
 BUFx2_ASAP7_75t_R scan_out_0_buffer (.A(\stage_q[1] ),
    .Y(scan_out[0]));
 BUFx2_ASAP7_75t_R input1 (.A(scan_in[1]),
    .Y(net1));
 HB1xp67_ASAP7_75t_R hold2 (.A(scan_in[2]),
    .Y(net2));
 scan_tiny u_tiny0 (.clk(clk),
    .scan_en(scan_en),
    .enable(\stage_q[1] ),
    .data(data),
    .scan_in({net2,
    net1}),
    .scan_out({net6,
    net5}));
 BUFx2_ASAP7_75t_R output1 (.A(net5),
    .Y(scan_out[1]));
 BUFx2_ASAP7_75t_R output2 (.A(net6),
    .Y(scan_out[2]));
 BUFx2_ASAP7_75t_R input3 (.A(scan_in[3]),
    .Y(net3));
 BUFx2_ASAP7_75t_R input4 (.A(scan_in[4]),
    .Y(net4));
 scan_tiny u_tiny1 (.clk(clk),
    .scan_en(scan_en),
    .enable(\stage_q[0] ),
    .data(data),
    .scan_in({net3,
    net4}),
    .scan_out({net8,
    net7}));
 BUFx2_ASAP7_75t_R output3 (.A(net7),
    .Y(scan_out[3]));
 BUFx2_ASAP7_75t_R output4 (.A(net8),
    .Y(scan_out[4]));
 TAPCELL_ASAP7_75t_R TAP_0 ();
endmodule
