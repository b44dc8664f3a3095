module chert_rf_lowest_thread (
  input  logic [3:0] beat_active,
  input  logic [3:0] next_active,
  input  logic [3:0] remaining,
  input  logic [3:0] thread_bit,
  input  logic       last_thread,
  input  logic       load_beat,
  input  logic       load_header,
  input  logic       placed,
  output logic [3:0] lowest,
  output logic       last
);

  // each source is decoded before the late selects arrive
  logic [3:0] beat_lowest;
  logic [3:0] header_lowest;
  logic [3:0] after_lowest;
  logic [3:0] after_placed;

  assign beat_lowest = beat_active & ~(beat_active - 4'd1);
  assign header_lowest = next_active & ~(next_active - 4'd1);
  assign after_placed = remaining & ~thread_bit;
  assign after_lowest = after_placed & ~(after_placed - 4'd1);

  always_comb begin
    if (load_beat) begin
      lowest = beat_lowest;
      last = beat_active == beat_lowest && beat_active != 4'd0;
    end else if (load_header) begin
      lowest = header_lowest;
      last = next_active == header_lowest && next_active != 4'd0;
    end else if (placed) begin
      lowest = after_lowest;
      last = after_placed == after_lowest && after_placed != 4'd0;
    end else begin
      lowest = thread_bit;
      last = last_thread;
    end
  end

endmodule
