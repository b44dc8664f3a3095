module chert_lane_collector #(
  parameter int ENTRIES = chert_pkg::COLLECTOR_ENTRIES
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic [ENTRIES-1:0]      allocate,
  input  logic [7:0]              destination_address,
  input  logic [3:0]              destination_mask,
  input  logic [2:0][ENTRIES-1:0] source_write,
  input  logic [2:0][127:0]       source_value,
  input  logic [ENTRIES-1:0]      leave_select,
  input  logic                    leave,
  output logic                    opnd_valid,
  output logic [1:0]              opnd_slot,
  output logic [7:0]              opnd_dst_addr,
  output logic [3:0]              opnd_dst_mask,
  output logic [383:0]            opnd_data
);

  localparam int SLOT_ENTRIES = ENTRIES / 4;

  logic [ENTRIES-1:0][7:0]   entry_address;
  logic [ENTRIES-1:0][3:0]   entry_mask;
  logic [ENTRIES-1:0][383:0] entry_data;

  // entries: destination at allocation, each source as it leaves the crossbar
  for (genvar j = 0; j < ENTRIES; j++) begin : gen_entry
    logic       control_clk;
    logic [7:0] address;
    logic [3:0] mask;

    chert_clock_gate u_control_gate (
      .clk       (clk),
      .enable    (allocate[j]),
      .scan_en   (scan_en),
      .gated_clk (control_clk)
    );

    // The kit's flops have only an inverting output. Entries and the output register hold the complement,
    // so the inverter behind each flop folds into the logic on either side.
    always_ff @(posedge control_clk) begin
      address <= ~destination_address;
      mask <= ~destination_mask;
    end

    assign entry_address[j] = ~address;
    assign entry_mask[j] = ~mask;

    for (genvar s = 0; s < 3; s++) begin : gen_source
      logic         source_clk;
      logic [127:0] data;

      chert_clock_gate u_source_gate (
        .clk       (clk),
        .enable    (source_write[s][j]),
        .scan_en   (scan_en),
        .gated_clk (source_clk)
      );

      always_ff @(posedge source_clk) begin
        data <= ~source_value[s];
      end

      assign entry_data[j][128 * s +: 128] = ~data;
    end
  end

  // entry select, one-hot and registered a cycle ahead
  logic [1:0]   selected_slot;
  logic [7:0]   selected_address;
  logic [3:0]   selected_mask;
  logic [383:0] selected_data;

  always_comb begin
    selected_slot = '0;
    selected_address = '0;
    selected_mask = '0;
    selected_data = '0;
    for (int j = 0; j < ENTRIES; j++) begin
      selected_slot = selected_slot | (2'(j / SLOT_ENTRIES) & {2{leave_select[j]}});
      selected_address = selected_address | (entry_address[j] & {8{leave_select[j]}});
      selected_mask = selected_mask | (entry_mask[j] & {4{leave_select[j]}});
      selected_data = selected_data | (entry_data[j] & {384{leave_select[j]}});
    end
  end

  // output register at the south pins
  logic output_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      opnd_valid <= 1'b0;
    end else begin
      opnd_valid <= leave;
    end
  end

  chert_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (leave),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  logic [1:0]   output_slot_n;
  logic [7:0]   output_address_n;
  logic [3:0]   output_mask_n;
  logic [383:0] output_data_n;

  always_ff @(posedge output_clk) begin
    output_slot_n <= ~selected_slot;
    output_address_n <= ~selected_address;
    output_mask_n <= ~selected_mask;
    output_data_n <= ~selected_data;
  end

  assign opnd_slot = ~output_slot_n;
  assign opnd_dst_addr = ~output_address_n;
  assign opnd_dst_mask = ~output_mask_n;
  assign opnd_data = ~output_data_n;

endmodule
