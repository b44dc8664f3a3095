module chert_rf_return_headers
  import chert_pkg::*;
(
  input  logic                      clk,
  input  logic                      scan_en,

  input  logic                      write,
  input  logic [5:0]                write_entry,
  input  logic [1:0]                write_lane,
  input  logic [7:0]                write_addr,
  input  logic [3:0]                write_mask,
  input  logic [3:0]                write_active,

  input  logic [RETURN_ENTRIES-1:0] read_select,
  output logic [1:0]                read_lane,
  output logic [7:0]                read_addr,
  output logic [3:0]                read_mask,
  output logic [3:0]                read_active
);

  logic [17:0] header [RETURN_ENTRIES];

  for (genvar e = 0; e < RETURN_ENTRIES; e++) begin : gen_entry
    logic        entry_clock;
    logic [17:0] entry;

    chert_clock_gate u_gate (
      .clk       (clk),
      .enable    (write && write_entry == 6'(e)),
      .scan_en   (scan_en),
      .gated_clk (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry <= {write_lane, write_addr, write_mask, write_active};
    end

    assign header[e] = entry;
  end

  // one-hot read
  logic [17:0] read_header;

  always_comb begin
    read_header = '0;
    for (int e = 0; e < RETURN_ENTRIES; e++) begin
      read_header = read_header | (header[e] & {18{read_select[e]}});
    end
  end

  assign {read_lane, read_addr, read_mask, read_active} = read_header;

endmodule
