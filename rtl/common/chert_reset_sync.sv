module chert_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  output logic sync_rst_n
);

  // plain two-flop synchronizer: the kit's scan flops have no asynchronous reset,
  // so assertion is synchronized too and takes two edges
  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk) begin
    first_stage <= async_rst_n;
    second_stage <= first_stage;
  end

  assign sync_rst_n = second_stage;

endmodule
