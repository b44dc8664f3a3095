module chert_rf_constant_file (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         instruction_accept,
  input  logic         instruction_tag,
  input  logic [26:0]  src_index,
  input  logic [2:0]   src_const,

  input  logic         write,
  input  logic [8:0]   write_address,
  input  logic [127:0] write_data,

  output logic         cst_valid,
  output logic         cst_tag,
  output logic [383:0] cst_data
);

  // read stages, source s is read at edge s+1 after the slot-0 operation enters
  logic       stage1_valid;
  logic       stage1_tag;
  logic [1:0] stage1_const;
  logic [8:0] stage1_address1;
  logic [8:0] stage1_address2;
  logic       stage2_valid;
  logic       stage2_tag;
  logic       stage2_const;
  logic [8:0] stage2_address2;
  logic       stage3_valid;
  logic       stage3_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
    end else begin
      stage1_valid <= instruction_accept;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_tag <= instruction_tag;
    stage1_const <= src_const[2:1];
    stage1_address1 <= src_index[17:9];
    stage1_address2 <= src_index[26:18];
    stage2_tag <= stage1_tag;
    stage2_const <= stage1_const[1];
    stage2_address2 <= stage1_address2;
    stage3_tag <= stage2_tag;
  end

  // memory access
  logic [2:0]   request;
  logic [8:0]   address;
  logic         access;
  logic [127:0] memory_data [2];

  assign request[0] = instruction_accept && src_const[0];
  assign request[1] = stage1_valid && stage1_const[0];
  assign request[2] = stage2_valid && stage2_const;
  assign access = write || request != 3'd0;

  // requests never meet, because accepted slot-0 operations are four cycles apart and packets come between them
  always_comb begin
    if (write) begin
      address = write_address;
    end else if (request[0]) begin
      address = src_index[8:0];
    end else if (request[1]) begin
      address = stage1_address1;
    end else begin
      address = stage2_address2;
    end
  end

  chert_sram_256x128 u_constant_sram0 (
    .clk        (clk),
    .enable     (access && !address[8]),
    .write      (write),
    .address    (address[7:0]),
    .write_data (write_data),
    .read_data  (memory_data[0])
  );

  chert_sram_256x128 u_constant_sram1 (
    .clk        (clk),
    .enable     (access && address[8]),
    .write      (write),
    .address    (address[7:0]),
    .write_data (write_data),
    .read_data  (memory_data[1])
  );

  // read data
  logic [2:0]   load;
  logic         read_select;
  logic [127:0] read_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load <= 3'd0;
    end else begin
      load <= request;
    end
  end

  always_ff @(posedge clk) begin
    read_select <= address[8];
  end

  assign read_data = read_select ? memory_data[1] : memory_data[0];

  // constant broadcast launch, complete at edge 4
  for (genvar s = 0; s < 3; s++) begin : gen_source
    logic         source_clock;
    logic [127:0] source_data;

    chert_clock_gate u_gate (
      .clk       (clk),
      .enable    (load[s]),
      .scan_en   (scan_en),
      .gated_clk (source_clock)
    );

    // each source is loaded as its read completes, and holds until the lanes capture the set at edge 5
    always_ff @(posedge source_clock) begin
      source_data <= read_data;
    end

    assign cst_data[128*s +: 128] = source_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cst_valid <= 1'b0;
    end else begin
      cst_valid <= stage3_valid;
    end
  end

  always_ff @(posedge clk) begin
    cst_tag <= stage3_tag;
  end

endmodule
