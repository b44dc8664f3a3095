module chert_lane #(
  parameter int COLLECTOR_ENTRIES = chert_pkg::COLLECTOR_ENTRIES
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [chert_pkg::LANE_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [chert_pkg::LANE_CHAINS-1:0] scan_out,
  input  logic                              rd_valid,
  input  logic [1:0]                        rd_slot,
  input  logic                              rd_active,
  input  logic [23:0]                       rd_src_addr,
  input  logic [2:0]                        rd_src_const,
  input  logic [23:0]                       rd_src_swizzle,
  input  logic [2:0]                        rd_src_neg,
  input  logic [2:0]                        rd_src_abs,
  input  logic [7:0]                        rd_dst_addr,
  input  logic [3:0]                        rd_dst_mask,
  input  logic                              rd_cst_tag,
  input  logic                              cst_valid,
  input  logic                              cst_tag,
  input  logic [383:0]                      cst_data,
  input  logic                              wr_valid,
  input  logic [1:0]                        wr_bank,
  input  logic [7:0]                        wr_addr,
  input  logic [3:0]                        wr_mask,
  input  logic [127:0]                      wr_data,
  output logic                              opnd_valid,
  output logic [1:0]                        opnd_slot,
  output logic [7:0]                        opnd_dst_addr,
  output logic [3:0]                        opnd_dst_mask,
  output logic [383:0]                      opnd_data
);

  // scan chains are stitched into the netlist after placement
  assign scan_out = '0;

  // write-back capture
  logic         write_valid;
  logic [1:0]   write_bank;
  logic [7:0]   write_address;
  logic [3:0]   write_mask;
  logic [127:0] write_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= wr_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_bank <= wr_bank;
    write_address <= wr_addr;
    write_mask <= wr_mask;
    write_data <= wr_data;
  end

  // operation capture and pipeline control
  logic [3:0]                        read_enable;
  logic [3:0][7:0]                   read_address;
  logic [2:0][3:0]                   bank_select;
  logic [2:0]                        source_constant;
  logic [2:0]                        source_tag;
  logic [2:0][7:0]                   source_swizzle;
  logic [2:0]                        source_negate;
  logic [2:0]                        source_absolute;
  logic [2:0][COLLECTOR_ENTRIES-1:0] source_write;
  logic [COLLECTOR_ENTRIES-1:0]      allocate;
  logic [7:0]                        destination_address;
  logic [3:0]                        destination_mask;
  logic [COLLECTOR_ENTRIES-1:0]      leave_select;
  logic                              leave;

  chert_lane_control #(
    .ENTRIES (COLLECTOR_ENTRIES)
  ) u_control (
    .clk                 (clk),
    .rst_n               (rst_n),
    .rd_valid            (rd_valid),
    .rd_slot             (rd_slot),
    .rd_active           (rd_active),
    .rd_src_addr         (rd_src_addr),
    .rd_src_const        (rd_src_const),
    .rd_src_swizzle      (rd_src_swizzle),
    .rd_src_neg          (rd_src_neg),
    .rd_src_abs          (rd_src_abs),
    .rd_dst_addr         (rd_dst_addr),
    .rd_dst_mask         (rd_dst_mask),
    .rd_cst_tag          (rd_cst_tag),
    .read_enable         (read_enable),
    .read_address        (read_address),
    .bank_select         (bank_select),
    .source_constant     (source_constant),
    .source_tag          (source_tag),
    .source_swizzle      (source_swizzle),
    .source_negate       (source_negate),
    .source_absolute     (source_absolute),
    .source_write        (source_write),
    .allocate            (allocate),
    .destination_address (destination_address),
    .destination_mask    (destination_mask),
    .leave_select        (leave_select),
    .leave               (leave)
  );

  // write queues and hazard bypass, one per bank
  logic [3:0][3:0]   sram_enable;
  logic [3:0]        sram_write;
  logic [3:0][7:0]   sram_address;
  logic [3:0][127:0] sram_write_data;
  logic [3:0][127:0] sram_read_data;
  logic [3:0][3:0]   bypass_hit;
  logic [3:0][127:0] bypass_data;

  for (genvar b = 0; b < 4; b++) begin : gen_bank
    chert_lane_write_queue u_write_queue (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .capture_valid   (write_valid && write_bank == 2'(b)),
      .capture_address (write_address),
      .capture_mask    (write_mask),
      .capture_data    (write_data),
      .read_enable     (read_enable[b]),
      .read_address    (read_address[b]),
      .sram_enable     (sram_enable[b]),
      .sram_write      (sram_write[b]),
      .sram_address    (sram_address[b]),
      .sram_write_data (sram_write_data[b]),
      .bypass_hit      (bypass_hit[b]),
      .bypass_data     (bypass_data[b])
    );
  end

  // bank SRAMs, one for each bank and component
  chert_sram_256x32 u_bank0_comp0 (
    .clk        (clk),
    .enable     (sram_enable[0][0]),
    .write      (sram_write[0]),
    .address    (sram_address[0]),
    .write_data (sram_write_data[0][31:0]),
    .read_data  (sram_read_data[0][31:0])
  );

  chert_sram_256x32 u_bank0_comp1 (
    .clk        (clk),
    .enable     (sram_enable[0][1]),
    .write      (sram_write[0]),
    .address    (sram_address[0]),
    .write_data (sram_write_data[0][63:32]),
    .read_data  (sram_read_data[0][63:32])
  );

  chert_sram_256x32 u_bank0_comp2 (
    .clk        (clk),
    .enable     (sram_enable[0][2]),
    .write      (sram_write[0]),
    .address    (sram_address[0]),
    .write_data (sram_write_data[0][95:64]),
    .read_data  (sram_read_data[0][95:64])
  );

  chert_sram_256x32 u_bank0_comp3 (
    .clk        (clk),
    .enable     (sram_enable[0][3]),
    .write      (sram_write[0]),
    .address    (sram_address[0]),
    .write_data (sram_write_data[0][127:96]),
    .read_data  (sram_read_data[0][127:96])
  );

  chert_sram_256x32 u_bank1_comp0 (
    .clk        (clk),
    .enable     (sram_enable[1][0]),
    .write      (sram_write[1]),
    .address    (sram_address[1]),
    .write_data (sram_write_data[1][31:0]),
    .read_data  (sram_read_data[1][31:0])
  );

  chert_sram_256x32 u_bank1_comp1 (
    .clk        (clk),
    .enable     (sram_enable[1][1]),
    .write      (sram_write[1]),
    .address    (sram_address[1]),
    .write_data (sram_write_data[1][63:32]),
    .read_data  (sram_read_data[1][63:32])
  );

  chert_sram_256x32 u_bank1_comp2 (
    .clk        (clk),
    .enable     (sram_enable[1][2]),
    .write      (sram_write[1]),
    .address    (sram_address[1]),
    .write_data (sram_write_data[1][95:64]),
    .read_data  (sram_read_data[1][95:64])
  );

  chert_sram_256x32 u_bank1_comp3 (
    .clk        (clk),
    .enable     (sram_enable[1][3]),
    .write      (sram_write[1]),
    .address    (sram_address[1]),
    .write_data (sram_write_data[1][127:96]),
    .read_data  (sram_read_data[1][127:96])
  );

  chert_sram_256x32 u_bank2_comp0 (
    .clk        (clk),
    .enable     (sram_enable[2][0]),
    .write      (sram_write[2]),
    .address    (sram_address[2]),
    .write_data (sram_write_data[2][31:0]),
    .read_data  (sram_read_data[2][31:0])
  );

  chert_sram_256x32 u_bank2_comp1 (
    .clk        (clk),
    .enable     (sram_enable[2][1]),
    .write      (sram_write[2]),
    .address    (sram_address[2]),
    .write_data (sram_write_data[2][63:32]),
    .read_data  (sram_read_data[2][63:32])
  );

  chert_sram_256x32 u_bank2_comp2 (
    .clk        (clk),
    .enable     (sram_enable[2][2]),
    .write      (sram_write[2]),
    .address    (sram_address[2]),
    .write_data (sram_write_data[2][95:64]),
    .read_data  (sram_read_data[2][95:64])
  );

  chert_sram_256x32 u_bank2_comp3 (
    .clk        (clk),
    .enable     (sram_enable[2][3]),
    .write      (sram_write[2]),
    .address    (sram_address[2]),
    .write_data (sram_write_data[2][127:96]),
    .read_data  (sram_read_data[2][127:96])
  );

  chert_sram_256x32 u_bank3_comp0 (
    .clk        (clk),
    .enable     (sram_enable[3][0]),
    .write      (sram_write[3]),
    .address    (sram_address[3]),
    .write_data (sram_write_data[3][31:0]),
    .read_data  (sram_read_data[3][31:0])
  );

  chert_sram_256x32 u_bank3_comp1 (
    .clk        (clk),
    .enable     (sram_enable[3][1]),
    .write      (sram_write[3]),
    .address    (sram_address[3]),
    .write_data (sram_write_data[3][63:32]),
    .read_data  (sram_read_data[3][63:32])
  );

  chert_sram_256x32 u_bank3_comp2 (
    .clk        (clk),
    .enable     (sram_enable[3][2]),
    .write      (sram_write[3]),
    .address    (sram_address[3]),
    .write_data (sram_write_data[3][95:64]),
    .read_data  (sram_read_data[3][95:64])
  );

  chert_sram_256x32 u_bank3_comp3 (
    .clk        (clk),
    .enable     (sram_enable[3][3]),
    .write      (sram_write[3]),
    .address    (sram_address[3]),
    .write_data (sram_write_data[3][127:96]),
    .read_data  (sram_read_data[3][127:96])
  );

  // read registers
  logic [2:0][127:0] read_data;

  chert_lane_read_stage u_read_stage (
    .clk            (clk),
    .scan_en        (scan_en),
    .sram_read_data (sram_read_data),
    .bypass_hit     (bypass_hit),
    .bypass_data    (bypass_data),
    .bank_select    (bank_select),
    .read_data      (read_data)
  );

  // constant sets
  logic [1:0][383:0] constant_set;

  chert_lane_constant_sets u_constant_sets (
    .clk          (clk),
    .scan_en      (scan_en),
    .cst_valid    (cst_valid),
    .cst_tag      (cst_tag),
    .cst_data     (cst_data),
    .constant_set (constant_set)
  );

  // swizzle crossbars, one per source
  logic [2:0][127:0] source_value;

  for (genvar s = 0; s < 3; s++) begin : gen_source
    chert_lane_crossbar u_crossbar (
      .register_value  (read_data[s]),
      .constant_value  ({constant_set[1][128 * s +: 128], constant_set[0][128 * s +: 128]}),
      .constant_source (source_constant[s]),
      .tag             (source_tag[s]),
      .swizzle         (source_swizzle[s]),
      .negate          (source_negate[s]),
      .absolute        (source_absolute[s]),
      .value           (source_value[s])
    );
  end

  // operand collectors and output register
  chert_lane_collector #(
    .ENTRIES (COLLECTOR_ENTRIES)
  ) u_collector (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .allocate            (allocate),
    .destination_address (destination_address),
    .destination_mask    (destination_mask),
    .source_write        (source_write),
    .source_value        (source_value),
    .leave_select        (leave_select),
    .leave               (leave),
    .opnd_valid          (opnd_valid),
    .opnd_slot           (opnd_slot),
    .opnd_dst_addr       (opnd_dst_addr),
    .opnd_dst_mask       (opnd_dst_mask),
    .opnd_data           (opnd_data)
  );

endmodule
