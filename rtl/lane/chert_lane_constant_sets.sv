module chert_lane_constant_sets (
  input  logic              clk,
  input  logic              scan_en,
  input  logic              cst_valid,
  input  logic              cst_tag,
  input  logic [383:0]      cst_data,
  output logic [1:0][383:0] constant_set
);

  // the broadcast is captured straight into its set, because source 0 of the
  // instruction's slot-0 operation takes the constant in the next cycle
  for (genvar k = 0; k < 2; k++) begin : gen_set
    logic         set_clk;
    logic [383:0] set_data;

    chert_clock_gate u_set_gate (
      .clk       (clk),
      .enable    (cst_valid && cst_tag == 1'(k)),
      .scan_en   (scan_en),
      .gated_clk (set_clk)
    );

    // held as the complement, since the kit's flops have only an inverting output
    always_ff @(posedge set_clk) begin
      set_data <= ~cst_data;
    end

    assign constant_set[k] = ~set_data;
  end

endmodule
