module chert_rf
  import chert_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [BLOCK_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [BLOCK_CHAINS-1:0] scan_out,

  input  logic                    op_valid,
  input  logic                    op_packet,
  input  logic [1:0]              op_cmd,
  input  logic [1:0]              op_slot,
  input  logic                    op_active,
  input  logic [3:0]              op_group,
  input  logic [26:0]             op_src_index,
  input  logic [2:0]              op_src_const,
  input  logic [23:0]             op_src_swizzle,
  input  logic [2:0]              op_src_neg,
  input  logic [2:0]              op_src_abs,
  input  logic [7:0]              op_dst_index,
  input  logic [3:0]              op_dst_mask,
  input  logic [63:0]             op_data,

  input  logic [3:0]              wb_valid,
  input  logic [7:0]              wb_slot,
  input  logic [31:0]             wb_addr,
  input  logic [15:0]             wb_mask,
  input  logic [511:0]            wb_data,

  input  logic                    ret_valid,
  input  logic                    ret_beat,
  input  logic [1:0]              ret_lane,
  input  logic [7:0]              ret_addr,
  input  logic [3:0]              ret_mask,
  input  logic [3:0]              ret_active,
  input  logic [255:0]            ret_data,
  input  logic                    ret_tx_ready,
  output logic                    ret_credit,
  output logic                    ret_rx_ready,
  output logic                    ret_slot_req,

  output logic                    cfg_valid,
  output logic [31:0]             cfg_data,
  output logic [3:0]              opnd_valid,
  output logic [7:0]              opnd_slot,
  output logic [31:0]             opnd_dst_addr,
  output logic [15:0]             opnd_dst_mask,
  output logic [1535:0]           opnd_data
);

  // reset
  logic top_rst_n;
  logic lane_rst_n;

  chert_rf_reset u_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .top_rst_n  (top_rst_n),
    .lane_rst_n (lane_rst_n)
  );

  // intake
  logic         operation_accept;
  logic         instruction_accept;
  logic [3:0]   slot_accept;
  logic         operation_tag;
  logic [1:0]   intake_slot;
  logic         intake_active;
  logic [3:0]   intake_group;
  logic [26:0]  intake_src_index;
  logic [2:0]   intake_src_const;
  logic [23:0]  intake_src_swizzle;
  logic [2:0]   intake_src_neg;
  logic [2:0]   intake_src_abs;
  logic [7:0]   intake_dst_index;
  logic [3:0]   intake_dst_mask;
  logic         group_write;
  logic [7:0]   group_write_base;
  logic [7:0]   group_write_limit;
  logic [7:0]   group_base;
  logic [7:0]   group_limit;
  logic         constant_write;
  logic [8:0]   constant_write_address;
  logic [127:0] constant_write_data;
  logic         queue_overrun;
  logic         return_overrun;
  logic [6:0]   returns_held;
  logic [6:0]   credits_held;

  chert_rf_intake u_intake (
    .clk                    (clk),
    .rst_n                  (top_rst_n),
    .scan_en                (scan_en),
    .op_valid               (op_valid),
    .op_packet              (op_packet),
    .op_cmd                 (op_cmd),
    .op_slot                (op_slot),
    .op_active              (op_active),
    .op_group               (op_group),
    .op_src_index           (op_src_index),
    .op_src_const           (op_src_const),
    .op_src_swizzle         (op_src_swizzle),
    .op_src_neg             (op_src_neg),
    .op_src_abs             (op_src_abs),
    .op_dst_index           (op_dst_index),
    .op_dst_mask            (op_dst_mask),
    .op_data                (op_data),
    .operation_accept       (operation_accept),
    .instruction_accept     (instruction_accept),
    .slot_accept            (slot_accept),
    .operation_tag          (operation_tag),
    .intake_slot            (intake_slot),
    .intake_active          (intake_active),
    .intake_group           (intake_group),
    .intake_src_index       (intake_src_index),
    .intake_src_const       (intake_src_const),
    .intake_src_swizzle     (intake_src_swizzle),
    .intake_src_neg         (intake_src_neg),
    .intake_src_abs         (intake_src_abs),
    .intake_dst_index       (intake_dst_index),
    .intake_dst_mask        (intake_dst_mask),
    .group_write            (group_write),
    .group_write_base       (group_write_base),
    .group_write_limit      (group_write_limit),
    .group_base             (group_base),
    .group_limit            (group_limit),
    .constant_write         (constant_write),
    .constant_write_address (constant_write_address),
    .constant_write_data    (constant_write_data),
    .queue_overrun          (queue_overrun),
    .return_overrun         (return_overrun),
    .returns_held           (returns_held),
    .credits_held           (credits_held),
    .cfg_valid              (cfg_valid),
    .cfg_data               (cfg_data)
  );

  // group table
  chert_rf_group_table u_group_table (
    .clk         (clk),
    .rst_n       (top_rst_n),
    .scan_en     (scan_en),
    .group       (intake_group),
    .write       (group_write),
    .write_base  (group_write_base),
    .write_limit (group_write_limit),
    .base        (group_base),
    .limit       (group_limit)
  );

  // operation decode and lane broadcast
  logic        rd_valid;
  logic [1:0]  rd_slot;
  logic        rd_active;
  logic [23:0] rd_src_addr;
  logic [2:0]  rd_src_const;
  logic [23:0] rd_src_swizzle;
  logic [2:0]  rd_src_neg;
  logic [2:0]  rd_src_abs;
  logic [7:0]  rd_dst_addr;
  logic [3:0]  rd_dst_mask;
  logic        rd_cst_tag;

  chert_rf_decode u_decode (
    .clk              (clk),
    .rst_n            (top_rst_n),
    .scan_en          (scan_en),
    .operation_accept (operation_accept),
    .operation_tag    (operation_tag),
    .slot             (intake_slot),
    .active           (intake_active),
    .src_index        ({intake_src_index[25:18], intake_src_index[16:9], intake_src_index[7:0]}),
    .src_const        (intake_src_const),
    .src_swizzle      (intake_src_swizzle),
    .src_neg          (intake_src_neg),
    .src_abs          (intake_src_abs),
    .dst_index        (intake_dst_index),
    .dst_mask         (intake_dst_mask),
    .base             (group_base),
    .rd_valid         (rd_valid),
    .rd_slot          (rd_slot),
    .rd_active        (rd_active),
    .rd_src_addr      (rd_src_addr),
    .rd_src_const     (rd_src_const),
    .rd_src_swizzle   (rd_src_swizzle),
    .rd_src_neg       (rd_src_neg),
    .rd_src_abs       (rd_src_abs),
    .rd_dst_addr      (rd_dst_addr),
    .rd_dst_mask      (rd_dst_mask),
    .rd_cst_tag       (rd_cst_tag)
  );

  // bank read schedule
  logic [3:0] bank_read_plus3;
  logic [3:0] bank_read_plus4;
  logic [3:0] scheduled_plus4;
  logic [3:0] intake_read;

  chert_rf_bank_schedule u_bank_schedule (
    .clk              (clk),
    .rst_n            (top_rst_n),
    .slot_accept      (slot_accept),
    .active           (intake_active),
    .src_const        (intake_src_const),
    .bank_read_plus3  (bank_read_plus3),
    .bank_read_plus4  (bank_read_plus4),
    .scheduled_plus4  (scheduled_plus4),
    .intake_read      (intake_read)
  );

  // constant file
  logic         cst_valid;
  logic         cst_tag;
  logic [383:0] cst_data;

  chert_rf_constant_file u_constant_file (
    .clk                (clk),
    .rst_n              (top_rst_n),
    .scan_en            (scan_en),
    .instruction_accept (instruction_accept),
    .instruction_tag    (operation_tag),
    .src_index          (intake_src_index),
    .src_const          (intake_src_const),
    .write              (constant_write),
    .write_address      (constant_write_address),
    .write_data         (constant_write_data),
    .cst_valid          (cst_valid),
    .cst_tag            (cst_tag),
    .cst_data           (cst_data)
  );

  // return buffer
  logic [3:0]   return_place;
  logic [1:0]   return_bank;
  logic [3:0]   return_write;
  logic [1:0]   return_write_bank;
  logic [7:0]   return_write_addr;
  logic [3:0]   return_write_mask;
  logic [127:0] return_write_data;
  logic [3:0]   alu_entering;
  logic [15:0]  bank_clear;
  logic [3:0]   lane_queue_overrun;

  chert_rf_return_buffer u_return_buffer (
    .clk               (clk),
    .rst_n             (top_rst_n),
    .scan_en           (scan_en),
    .ret_valid         (ret_valid),
    .ret_beat          (ret_beat),
    .ret_lane          (ret_lane),
    .ret_addr          (ret_addr),
    .ret_mask          (ret_mask),
    .ret_active        (ret_active),
    .ret_data          (ret_data),
    .ret_tx_ready      (ret_tx_ready),
    .ret_credit        (ret_credit),
    .ret_rx_ready      (ret_rx_ready),
    .ret_slot_req      (ret_slot_req),
    .alu_entering      (alu_entering),
    .bank_clear        (bank_clear),
    .scheduled_plus4   (scheduled_plus4),
    .intake_read       (intake_read),
    .place             (return_place),
    .place_bank        (return_bank),
    .return_write      (return_write),
    .return_write_bank (return_write_bank),
    .return_write_addr (return_write_addr),
    .return_write_mask (return_write_mask),
    .return_write_data (return_write_data),
    .return_overrun    (return_overrun),
    .returns_held      (returns_held),
    .credits_held      (credits_held)
  );

  // write-back, one unit for each lane
  logic [3:0]         wr_valid;
  logic [3:0][1:0]    wr_bank;
  logic [3:0][7:0]    wr_addr;
  logic [3:0][3:0]    wr_mask;
  logic [3:0][127:0]  wr_data;

  for (genvar l = 0; l < 4; l++) begin : gen_writeback
    chert_rf_writeback_lane u_writeback (
      .clk               (clk),
      .rst_n             (top_rst_n),
      .scan_en           (scan_en),
      .wb_valid          (wb_valid[l]),
      .wb_slot           (wb_slot[2*l +: 2]),
      .wb_addr           (wb_addr[8*l +: 8]),
      .wb_mask           (wb_mask[4*l +: 4]),
      .wb_data           (wb_data[128*l +: 128]),
      .bank_read_plus3   (bank_read_plus3),
      .bank_read_plus4   (bank_read_plus4),
      .return_place      (return_place[l]),
      .return_bank       (return_bank),
      .return_write      (return_write[l]),
      .return_write_bank (return_write_bank),
      .return_write_addr (return_write_addr),
      .return_write_mask (return_write_mask),
      .return_write_data (return_write_data),
      .alu_entering      (alu_entering[l]),
      .bank_clear        (bank_clear[4*l +: 4]),
      .queue_overrun     (lane_queue_overrun[l]),
      .wr_valid          (wr_valid[l]),
      .wr_bank           (wr_bank[l]),
      .wr_addr           (wr_addr[l]),
      .wr_mask           (wr_mask[l]),
      .wr_data           (wr_data[l])
    );
  end

  assign queue_overrun = lane_queue_overrun != 4'd0;

  // the top's own chains are stitched in the flow
  assign scan_out[TOP_CHAINS-1:0] = '0;

  // lane 0
  chert_lane u_lane0 (
    .clk            (clk),
    .rst_n          (lane_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[TOP_CHAINS + 0*LANE_CHAINS +: LANE_CHAINS]),
    .scan_out       (scan_out[TOP_CHAINS + 0*LANE_CHAINS +: LANE_CHAINS]),
    .rd_valid       (rd_valid),
    .rd_slot        (rd_slot),
    .rd_active      (rd_active),
    .rd_src_addr    (rd_src_addr),
    .rd_src_const   (rd_src_const),
    .rd_src_swizzle (rd_src_swizzle),
    .rd_src_neg     (rd_src_neg),
    .rd_src_abs     (rd_src_abs),
    .rd_dst_addr    (rd_dst_addr),
    .rd_dst_mask    (rd_dst_mask),
    .rd_cst_tag     (rd_cst_tag),
    .cst_valid      (cst_valid),
    .cst_tag        (cst_tag),
    .cst_data       (cst_data),
    .wr_valid       (wr_valid[0]),
    .wr_bank        (wr_bank[0]),
    .wr_addr        (wr_addr[0]),
    .wr_mask        (wr_mask[0]),
    .wr_data        (wr_data[0]),
    .opnd_valid     (opnd_valid[0]),
    .opnd_slot      (opnd_slot[1:0]),
    .opnd_dst_addr  (opnd_dst_addr[7:0]),
    .opnd_dst_mask  (opnd_dst_mask[3:0]),
    .opnd_data      (opnd_data[383:0])
  );

  // lane 1
  chert_lane u_lane1 (
    .clk            (clk),
    .rst_n          (lane_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[TOP_CHAINS + 1*LANE_CHAINS +: LANE_CHAINS]),
    .scan_out       (scan_out[TOP_CHAINS + 1*LANE_CHAINS +: LANE_CHAINS]),
    .rd_valid       (rd_valid),
    .rd_slot        (rd_slot),
    .rd_active      (rd_active),
    .rd_src_addr    (rd_src_addr),
    .rd_src_const   (rd_src_const),
    .rd_src_swizzle (rd_src_swizzle),
    .rd_src_neg     (rd_src_neg),
    .rd_src_abs     (rd_src_abs),
    .rd_dst_addr    (rd_dst_addr),
    .rd_dst_mask    (rd_dst_mask),
    .rd_cst_tag     (rd_cst_tag),
    .cst_valid      (cst_valid),
    .cst_tag        (cst_tag),
    .cst_data       (cst_data),
    .wr_valid       (wr_valid[1]),
    .wr_bank        (wr_bank[1]),
    .wr_addr        (wr_addr[1]),
    .wr_mask        (wr_mask[1]),
    .wr_data        (wr_data[1]),
    .opnd_valid     (opnd_valid[1]),
    .opnd_slot      (opnd_slot[3:2]),
    .opnd_dst_addr  (opnd_dst_addr[15:8]),
    .opnd_dst_mask  (opnd_dst_mask[7:4]),
    .opnd_data      (opnd_data[767:384])
  );

  // lane 2
  chert_lane u_lane2 (
    .clk            (clk),
    .rst_n          (lane_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[TOP_CHAINS + 2*LANE_CHAINS +: LANE_CHAINS]),
    .scan_out       (scan_out[TOP_CHAINS + 2*LANE_CHAINS +: LANE_CHAINS]),
    .rd_valid       (rd_valid),
    .rd_slot        (rd_slot),
    .rd_active      (rd_active),
    .rd_src_addr    (rd_src_addr),
    .rd_src_const   (rd_src_const),
    .rd_src_swizzle (rd_src_swizzle),
    .rd_src_neg     (rd_src_neg),
    .rd_src_abs     (rd_src_abs),
    .rd_dst_addr    (rd_dst_addr),
    .rd_dst_mask    (rd_dst_mask),
    .rd_cst_tag     (rd_cst_tag),
    .cst_valid      (cst_valid),
    .cst_tag        (cst_tag),
    .cst_data       (cst_data),
    .wr_valid       (wr_valid[2]),
    .wr_bank        (wr_bank[2]),
    .wr_addr        (wr_addr[2]),
    .wr_mask        (wr_mask[2]),
    .wr_data        (wr_data[2]),
    .opnd_valid     (opnd_valid[2]),
    .opnd_slot      (opnd_slot[5:4]),
    .opnd_dst_addr  (opnd_dst_addr[23:16]),
    .opnd_dst_mask  (opnd_dst_mask[11:8]),
    .opnd_data      (opnd_data[1151:768])
  );

  // lane 3
  chert_lane u_lane3 (
    .clk            (clk),
    .rst_n          (lane_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[TOP_CHAINS + 3*LANE_CHAINS +: LANE_CHAINS]),
    .scan_out       (scan_out[TOP_CHAINS + 3*LANE_CHAINS +: LANE_CHAINS]),
    .rd_valid       (rd_valid),
    .rd_slot        (rd_slot),
    .rd_active      (rd_active),
    .rd_src_addr    (rd_src_addr),
    .rd_src_const   (rd_src_const),
    .rd_src_swizzle (rd_src_swizzle),
    .rd_src_neg     (rd_src_neg),
    .rd_src_abs     (rd_src_abs),
    .rd_dst_addr    (rd_dst_addr),
    .rd_dst_mask    (rd_dst_mask),
    .rd_cst_tag     (rd_cst_tag),
    .cst_valid      (cst_valid),
    .cst_tag        (cst_tag),
    .cst_data       (cst_data),
    .wr_valid       (wr_valid[3]),
    .wr_bank        (wr_bank[3]),
    .wr_addr        (wr_addr[3]),
    .wr_mask        (wr_mask[3]),
    .wr_data        (wr_data[3]),
    .opnd_valid     (opnd_valid[3]),
    .opnd_slot      (opnd_slot[7:6]),
    .opnd_dst_addr  (opnd_dst_addr[31:24]),
    .opnd_dst_mask  (opnd_dst_mask[15:12]),
    .opnd_data      (opnd_data[1535:1152])
  );

endmodule
