module chert_rf_bank_schedule (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] slot_accept,
  input  logic       active,
  input  logic [2:0] src_const,
  output logic [3:0] bank_read_plus3,
  output logic [3:0] bank_read_plus4,
  output logic [3:0] scheduled_plus4,
  output logic [3:0] intake_read
);

  // bank t is read at edge n+4+s by source s of an operation entering in cycle n
  logic [3:0] source_read [3];

  for (genvar s = 0; s < 3; s++) begin : gen_source
    for (genvar t = 0; t < 4; t++) begin : gen_bank
      assign source_read[s][t] = slot_accept[t] && active && !src_const[s];
    end
  end

  // reads at edges n+3, n+4 and n+5 known from operations entered before cycle n
  logic [3:0] read_plus3;
  logic [3:0] read_plus4;
  logic [3:0] read_plus5;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_plus3 <= 4'd0;
      read_plus4 <= 4'd0;
      read_plus5 <= 4'd0;
    end else begin
      read_plus3 <= read_plus4 | source_read[0];
      read_plus4 <= read_plus5 | source_read[1];
      read_plus5 <= source_read[2];
    end
  end

  assign bank_read_plus3 = read_plus3;
  assign bank_read_plus4 = read_plus4 | source_read[0];
  assign scheduled_plus4 = read_plus4;
  assign intake_read = source_read[0];

endmodule
