module chert_lane_merge_select #(
  parameter int CANDIDATES = chert_pkg::QUEUE_DEPTH + 1
) (
  input  logic [CANDIDATES-1:0]      match,
  input  logic [CANDIDATES-1:0][3:0] mask,
  output logic [CANDIDATES-1:0][3:0] select,
  output logic [3:0]                 hit
);

  // at most one pending write may cover a component in this revision, so every
  // matching write is selected and the data merge reduces to an or
  always_comb begin
    hit = '0;
    for (int i = 0; i < CANDIDATES; i++) begin
      select[i] = mask[i] & {4{match[i]}};
      hit = hit | select[i];
    end
  end

endmodule
