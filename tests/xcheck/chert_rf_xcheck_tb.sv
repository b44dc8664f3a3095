`timescale 1ns/1ps

module chert_rf_xcheck_tb;

  localparam int RESET_CYCLES = 8;

  logic          clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          scan_en = 1'b0;
  logic [19:0]   scan_in;
  logic [19:0]   scan_out;
  logic          op_valid;
  logic          op_packet;
  logic [1:0]    op_cmd;
  logic [1:0]    op_slot;
  logic          op_active;
  logic [3:0]    op_group;
  logic [26:0]   op_src_index;
  logic [2:0]    op_src_const;
  logic [23:0]   op_src_swizzle;
  logic [2:0]    op_src_neg;
  logic [2:0]    op_src_abs;
  logic [7:0]    op_dst_index;
  logic [3:0]    op_dst_mask;
  logic [63:0]   op_data;
  logic [3:0]    wb_valid;
  logic [7:0]    wb_slot;
  logic [31:0]   wb_addr;
  logic [15:0]   wb_mask;
  logic [511:0]  wb_data;
  logic          ret_valid;
  logic          ret_beat;
  logic [1:0]    ret_lane;
  logic [7:0]    ret_addr;
  logic [3:0]    ret_mask;
  logic [3:0]    ret_active;
  logic [255:0]  ret_data;
  logic          ret_tx_ready;
  logic          ret_credit;
  logic          ret_rx_ready;
  logic          ret_slot_req;
  logic          cfg_valid;
  logic [31:0]   cfg_data;
  logic [3:0]    opnd_valid;
  logic [7:0]    opnd_slot;
  logic [31:0]   opnd_dst_addr;
  logic [15:0]   opnd_dst_mask;
  logic [1535:0] opnd_data;

  chert_rf dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .op_valid       (op_valid),
    .op_packet      (op_packet),
    .op_cmd         (op_cmd),
    .op_slot        (op_slot),
    .op_active      (op_active),
    .op_group       (op_group),
    .op_src_index   (op_src_index),
    .op_src_const   (op_src_const),
    .op_src_swizzle (op_src_swizzle),
    .op_src_neg     (op_src_neg),
    .op_src_abs     (op_src_abs),
    .op_dst_index   (op_dst_index),
    .op_dst_mask    (op_dst_mask),
    .op_data        (op_data),
    .wb_valid       (wb_valid),
    .wb_slot        (wb_slot),
    .wb_addr        (wb_addr),
    .wb_mask        (wb_mask),
    .wb_data        (wb_data),
    .ret_valid      (ret_valid),
    .ret_beat       (ret_beat),
    .ret_lane       (ret_lane),
    .ret_addr       (ret_addr),
    .ret_mask       (ret_mask),
    .ret_active     (ret_active),
    .ret_data       (ret_data),
    .ret_tx_ready   (ret_tx_ready),
    .ret_credit     (ret_credit),
    .ret_rx_ready   (ret_rx_ready),
    .ret_slot_req   (ret_slot_req),
    .cfg_valid      (cfg_valid),
    .cfg_data       (cfg_data),
    .opnd_valid     (opnd_valid),
    .opnd_slot      (opnd_slot),
    .opnd_dst_addr  (opnd_dst_addr),
    .opnd_dst_mask  (opnd_dst_mask),
    .opnd_data      (opnd_data)
  );

  always #0.5 clk = ~clk;

  integer seed = 1;
  integer first_seed;
  integer cycles = 1000;
  integer failures = 0;
  integer operands = 0;
  integer credit_pulses = 0;
  integer responses = 0;
  integer slot_requests = 0;
  integer edges = 0;
  integer slot = 0;
  integer credits = 0;
  logic   second_beat = 1'b0;

  // control fields are random and known, while data, indices and addresses are X. the stream keeps
  // slot order most of the time, so that operations reach the lanes
  task automatic drive;
    op_valid = 1'b0;
    op_packet = 1'b0;
    if (slot != 0 || $random(seed) % 4 != 0) begin
      op_valid = 1'b1;
      op_packet = slot == 0 && $random(seed) % 5 == 0;
    end
    op_slot = 2'(slot);
    if ($random(seed) % 16 == 0) begin
      op_slot = 2'($random(seed));
    end
    if (op_valid && !op_packet) begin
      slot = (slot + 1) % 4;
    end
    op_cmd = 2'($random(seed));
    op_active = 1'($random(seed));
    op_group = 4'($random(seed));
    op_src_const = 3'($random(seed));
    op_dst_mask = 4'($random(seed));
    op_src_index = 'x;
    op_src_swizzle = 'x;
    op_src_neg = 'x;
    op_src_abs = 'x;
    op_dst_index = 'x;
    op_data = 'x;

    wb_valid = 4'($random(seed));
    wb_slot = 8'($random(seed));
    wb_mask = 16'($random(seed));
    wb_addr = 'x;
    wb_data = 'x;

    // return sender that counts its credits
    ret_tx_ready = 1'b1;
    ret_valid = 1'b0;
    ret_beat = second_beat;
    if (second_beat) begin
      ret_valid = 1'b1;
      second_beat = 1'b0;
    end else if (credits > 0 && $random(seed) % 3 == 0) begin
      ret_valid = 1'b1;
      second_beat = 1'b1;
      credits = credits - 1;
    end
    ret_lane = 2'($random(seed));
    ret_mask = 4'($random(seed));
    ret_active = 4'($random(seed));
    ret_addr = 'x;
    ret_data = 'x;

    scan_in = 20'($random(seed));
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    first_seed = seed;
    drive();
  end

  always @(posedge clk) begin
    if (!ret_rx_ready) begin
      credits = 0;
    end else if (ret_credit === 1'b1) begin
      credits = credits + 1;
    end
    edges = edges + 1;
    if (edges == RESET_CYCLES) begin
      rst_n <= 1'b1;
    end
  end

  always @(negedge clk) begin
    drive();
  end

  // control outputs, from the first edge after rst_n rises
  always @(negedge clk) begin
    if (edges > RESET_CYCLES) begin
      if ((^{opnd_valid, ret_credit, ret_rx_ready, ret_slot_req, cfg_valid, scan_out}) === 1'bx) begin
        failures = failures + 1;
        if (failures <= 10) begin
          $display("XCHECK FAIL edge %0d after reset: opnd_valid=%b ret_credit=%b ret_rx_ready=%b ret_slot_req=%b cfg_valid=%b scan_out=%b",
                   edges - RESET_CYCLES, opnd_valid, ret_credit, ret_rx_ready, ret_slot_req, cfg_valid, scan_out);
        end
      end
      operands = operands + (opnd_valid !== 4'd0);
      credit_pulses = credit_pulses + (ret_credit === 1'b1);
      responses = responses + (cfg_valid === 1'b1);
      slot_requests = slot_requests + (ret_slot_req === 1'b1);
      if (edges == RESET_CYCLES + cycles) begin
        $display("XCHECK activity: operands in %0d cycles, %0d credits, %0d read responses, ret_slot_req in %0d cycles",
                 operands, credit_pulses, responses, slot_requests);
        if (failures == 0) begin
          $display("XCHECK PASS seed %0d: %0d cycles after reset, control outputs known", first_seed, cycles);
        end else begin
          $display("XCHECK FAIL seed %0d: %0d of %0d cycles with an unknown control output", first_seed, failures, cycles);
        end
        $finish;
      end
    end
  end

endmodule
