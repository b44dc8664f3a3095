module scan_tiny (clk,
    scan_en,
    enable,
    data,
    scan_in,
    scan_out);
 input clk;
 input scan_en;
 input enable;
 input data;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire gated_clk;
 wire \u_core/count_q[0] ;
 wire \u_core/count_q[1] ;
 wire \u_core/count_q[2] ;
 wire \u_core/flag_q ;
 wire \u_core/hold_q ;
 wire next;

 NAND2xp5_ASAP7_75t_SL _1_ (.A(data),
    .B(\u_core/count_q[0] ),
    .Y(next));
 ICGx1_ASAP7_75t_R \u_core/u_gate/u_cell  (.CLK(clk),
    .ENA(enable),
    .SE(scan_en),
    .GCLK(gated_clk));
 SDFHx1_ASAP7_75t_L \u_core/count[0]$_DFF_P_  (.CLK(clk),
    .QN(\u_core/count_q[0] ),
    .D(next),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_L \u_core/count[1]$_DFF_P_  (.CLK(clk),
    .QN(\u_core/count_q[1] ),
    .D(\u_core/count_q[0] ),
    .SE(scan_en),
    .SI(\u_core/count_q[0] ));
 SDFHx1_ASAP7_75t_SL \u_core/count[2]$_DFF_P_  (.CLK(clk),
    .QN(\u_core/count_q[2] ),
    .D(\u_core/count_q[1] ),
    .SE(scan_en),
    .SI(\u_core/count_q[1] ));
 SDFHx1_ASAP7_75t_R \u_core/flag$_DFF_P_  (.CLK(gated_clk),
    .QN(\u_core/flag_q ),
    .D(data),
    .SE(scan_en),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_R \u_core/hold$_DFF_P_  (.CLK(gated_clk),
    .QN(\u_core/hold_q ),
    .D(\u_core/flag_q ),
    .SE(scan_en),
    .SI(\u_core/flag_q ));
 BUFx2_ASAP7_75t_R scan_out_0_buffer (.A(\u_core/count_q[2] ),
    .Y(scan_out[0]));
 BUFx2_ASAP7_75t_R scan_out_1_buffer (.A(\u_core/hold_q ),
    .Y(scan_out[1]));
 TAPCELL_ASAP7_75t_L TAP_0 ();
endmodule
