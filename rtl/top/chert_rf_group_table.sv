module chert_rf_group_table
  import chert_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic [3:0] group,
  input  logic       write,
  input  logic [7:0] write_base,
  input  logic [7:0] write_limit,
  output logic [7:0] base,
  output logic [7:0] limit
);

  logic [7:0] base_table [GROUPS];
  logic [7:0] limit_table [GROUPS];

  for (genvar g = 0; g < GROUPS; g++) begin : gen_group
    logic       group_clock;
    logic [7:0] group_base;
    logic [7:0] group_limit;

    chert_clock_gate u_gate (
      .clk       (clk),
      .enable    (!rst_n || (write && group == 4'(g))),
      .scan_en   (scan_en),
      .gated_clk (group_clock)
    );

    always_ff @(posedge group_clock) begin
      if (!rst_n) begin
        group_base <= 8'd0;
        group_limit <= 8'd255;
      end else begin
        group_base <= write_base;
        group_limit <= write_limit;
      end
    end

    assign base_table[g] = group_base;
    assign limit_table[g] = group_limit;
  end

  // one lookup serves the operation and the GROUP read
  assign base = base_table[group];
  assign limit = limit_table[group];

endmodule
