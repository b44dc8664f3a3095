module chert_rf_decode (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        operation_accept,
  input  logic        operation_tag,
  input  logic [1:0]  slot,
  input  logic        active,
  input  logic [23:0] src_index,
  input  logic [2:0]  src_const,
  input  logic [23:0] src_swizzle,
  input  logic [2:0]  src_neg,
  input  logic [2:0]  src_abs,
  input  logic [7:0]  dst_index,
  input  logic [3:0]  dst_mask,
  input  logic [7:0]  base,

  output logic        rd_valid,
  output logic [1:0]  rd_slot,
  output logic        rd_active,
  output logic [23:0] rd_src_addr,
  output logic [2:0]  rd_src_const,
  output logic [23:0] rd_src_swizzle,
  output logic [2:0]  rd_src_neg,
  output logic [2:0]  rd_src_abs,
  output logic [7:0]  rd_dst_addr,
  output logic [3:0]  rd_dst_mask,
  output logic        rd_cst_tag
);

  // decode register, edge 1
  logic        decode_valid;
  logic [1:0]  decode_slot;
  logic        decode_active;
  logic [7:0]  decode_base;
  logic [23:0] decode_src_index;
  logic [2:0]  decode_src_const;
  logic [23:0] decode_src_swizzle;
  logic [2:0]  decode_src_neg;
  logic [2:0]  decode_src_abs;
  logic [7:0]  decode_dst_index;
  logic [3:0]  decode_dst_mask;
  logic        decode_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decode_valid <= 1'b0;
    end else begin
      decode_valid <= operation_accept;
    end
  end

  always_ff @(posedge clk) begin
    decode_slot <= slot;
    decode_active <= active;
    decode_base <= base;
    decode_src_index <= src_index;
    decode_src_const <= src_const;
    decode_src_swizzle <= src_swizzle;
    decode_src_neg <= src_neg;
    decode_src_abs <= src_abs;
    decode_dst_index <= dst_index;
    decode_dst_mask <= dst_mask;
    decode_tag <= operation_tag;
  end

  // bank addresses, added after the group lookup so that neither stage carries both
  logic [23:0] src_addr;
  logic [7:0]  dst_addr;

  for (genvar s = 0; s < 3; s++) begin : gen_source
    assign src_addr[8*s +: 8] = decode_base + decode_src_index[8*s +: 8];
  end

  assign dst_addr = decode_base + decode_dst_index;

  // lane broadcast launch, edge 2
  logic launch_clock;

  chert_clock_gate u_launch_gate (
    .clk       (clk),
    .enable    (decode_valid),
    .scan_en   (scan_en),
    .gated_clk (launch_clock)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
    end else begin
      rd_valid <= decode_valid;
    end
  end

  always_ff @(posedge launch_clock) begin
    rd_slot <= decode_slot;
    rd_active <= decode_active;
    rd_src_addr <= src_addr;
    rd_src_const <= decode_src_const;
    rd_src_swizzle <= decode_src_swizzle;
    rd_src_neg <= decode_src_neg;
    rd_src_abs <= decode_src_abs;
    rd_dst_addr <= dst_addr;
    rd_dst_mask <= decode_dst_mask;
    rd_cst_tag <= decode_tag;
  end

endmodule
