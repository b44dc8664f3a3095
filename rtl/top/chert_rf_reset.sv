module chert_rf_reset (
  input  logic clk,
  input  logic rst_n,
  output logic top_rst_n,
  output logic lane_rst_n
);

  chert_reset_sync u_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .sync_rst_n  (top_rst_n)
  );

  // one copy drives every lane, so a lane leaves reset one cycle after the top
  always_ff @(posedge clk) begin
    lane_rst_n <= top_rst_n;
  end

endmodule
