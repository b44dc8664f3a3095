module chert_lane_read_stage (
  input  logic              clk,
  input  logic              scan_en,
  input  logic [3:0][127:0] sram_read_data,
  input  logic [3:0][3:0]   bypass_hit,
  input  logic [3:0][127:0] bypass_data,
  input  logic [2:0][3:0]   bank_select,
  output logic [2:0][127:0] read_data
);

  // bypass merge per bank, with hit masks registered at the read edge
  logic [3:0][127:0] bank_data;

  for (genvar b = 0; b < 4; b++) begin : gen_bank
    for (genvar c = 0; c < 4; c++) begin : gen_component
      assign bank_data[b][32 * c +: 32] = bypass_hit[b][c] ? bypass_data[b][32 * c +: 32] : sram_read_data[b][32 * c +: 32];
    end
  end

  // bank select and read register per source
  for (genvar s = 0; s < 3; s++) begin : gen_source
    logic         read_clk;
    logic [127:0] selected;
    logic [127:0] value;

    always_comb begin
      selected = '0;
      for (int b = 0; b < 4; b++) begin
        selected = selected | (bank_data[b] & {128{bank_select[s][b]}});
      end
    end

    chert_clock_gate u_read_gate (
      .clk       (clk),
      .enable    (|bank_select[s]),
      .scan_en   (scan_en),
      .gated_clk (read_clk)
    );

    always_ff @(posedge read_clk) begin
      value <= selected;
    end

    assign read_data[s] = value;
  end

endmodule
