module chert_rf_tb;

  // record flags, as tests/gen_cases.py writes them
  localparam int F_RST_N = 0;
  localparam int F_TX_READY = 1;
  localparam int F_OP = 2;
  localparam int F_OP_DATA = 3;
  localparam int F_WB = 4;
  localparam int F_RET = 8;
  localparam int F_TOP_KNOWN = 9;
  localparam int F_LANE_KNOWN = 10;
  localparam int F_CFG_VALID = 11;
  localparam int F_CREDIT = 12;
  localparam int F_RX_READY = 13;
  localparam int F_SLOT_REQ = 14;
  localparam int F_LANE_RESET = 15;
  localparam int F_OPND = 16;
  localparam int F_PROBE = 20;
  localparam int F_OPND_SHARED = 21;
  localparam int F_WB_SHARED = 22;
  localparam int F_REPEAT = 23;
  localparam int F_TOP_RESET = 24;
  localparam int F_WINDOW = 25;

  localparam int MAX_MISMATCHES = 8;
  localparam int HISTORY = 16;

  // ports
  logic          clk;
  logic          rst_n;
  logic          scan_en;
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

  // run state
  string       test_name;
  real         period_ns;
  int          case_file;
  int          cycles;
  logic [31:0] seed;
  int          mismatches;
  bit          broken;

  // current record
  logic [31:0] flags;
  int          repeat_left;
  logic [81:0] op_word;
  logic [63:0] op_data_word;
  logic [13:0] wb_word [4];
  logic [18:0] ret_word;
  logic [31:0] cfg_word;
  logic [13:0] meta_word [4];
  logic [31:0] tag_word [4][3][4];

  // operations by entry cycle, for the modifiers of their operands
  logic [81:0] op_history [HISTORY];

  // hold checks
  bit           opnd_defined [4];
  logic [397:0] opnd_last [4];
  bit           cfg_defined;
  logic [31:0]  cfg_last;

  // figures
  int probe_edge;
  bit probe_armed;
  int latency;
  int window_cycles;
  int window_lanes;

  function automatic logic [31:0] mix(input logic [31:0] index);
    logic [31:0] value;
    value = seed ^ (index * 32'h9E3779B9);
    if (value == 0) begin
      value = 32'h6D2B79F5;
    end
    for (int round = 0; round < 2; round++) begin
      value = value ^ (value << 13);
      value = value ^ (value >> 17);
      value = value ^ (value << 5);
    end
    return value;
  endfunction

  function automatic logic [31:0] payload(input int cycle, input int slot);
    return mix(cycle * 32 + slot);
  endfunction

  function automatic logic [31:0] tag_value(input int cycle, input logic [31:0] tag, input int lane,
                                            input int component);
    int origin;
    origin = cycle - int'(tag >> 3);
    case (tag[2:0])
      3'd1: return payload(origin, 4 * lane + component);
      3'd2: return payload(origin, 16 + component);
      3'd3: return payload(origin, 20 + component);
      default: return payload(origin + component / 2, 24 + component % 2);
    endcase
  endfunction

  // reading the case file

  function automatic logic [127:0] next_token();
    logic [127:0] value;
    int count;
    count = $fscanf(case_file, "%h", value);
    if (count != 1) begin
      if (!broken) begin
        $display("BENCH ERROR: case file for %s ends early or is malformed", test_name);
      end
      broken = 1;
      value = '0;
    end
    return value;
  endfunction

  task automatic read_sources(input int lane);
    logic [31:0] token;
    for (int s = 0; s < 3; s++) begin
      token = 32'(next_token());
      if (token[0]) begin
        for (int c = 0; c < 4; c++) begin
          tag_word[lane][s][c] = 32'(next_token());
        end
      end else begin
        for (int c = 0; c < 4; c++) begin
          tag_word[lane][s][c] = token >> 1;
        end
      end
    end
  endtask

  task automatic read_record();
    int first;
    flags = 32'(next_token());
    if (flags[F_REPEAT]) begin
      repeat_left = int'(next_token());
      flags[F_REPEAT] = 1'b0;
      return;
    end
    if (flags[F_OP]) begin
      op_word = 82'(next_token());
    end
    if (flags[F_OP_DATA]) begin
      op_data_word = 64'(next_token());
    end
    first = -1;
    for (int l = 0; l < 4; l++) begin
      if (flags[F_WB + l]) begin
        if (!flags[F_WB_SHARED] || first < 0) begin
          wb_word[l] = 14'(next_token());
          first = l;
        end else begin
          wb_word[l] = wb_word[first];
        end
      end
    end
    if (flags[F_RET]) begin
      ret_word = 19'(next_token());
    end
    if (flags[F_CFG_VALID]) begin
      cfg_word = 32'(next_token());
    end
    first = -1;
    for (int l = 0; l < 4; l++) begin
      if (flags[F_OPND + l]) begin
        if (!flags[F_OPND_SHARED] || first < 0) begin
          meta_word[l] = 14'(next_token());
          read_sources(l);
          first = l;
        end else begin
          meta_word[l] = meta_word[first];
          for (int s = 0; s < 3; s++) begin
            for (int c = 0; c < 4; c++) begin
              tag_word[l][s][c] = tag_word[first][s][c];
            end
          end
        end
      end
    end
  endtask

  // stimulus

  task automatic drive(input int cycle);
    logic [81:0] op_fields;
    logic [95:0] op_junk;
    logic [63:0] wb_junk;
    logic [31:0] ret_junk;
    logic [18:0] ret_fields;
    rst_n = flags[F_RST_N];
    ret_tx_ready = flags[F_TX_READY];

    op_valid = flags[F_OP];
    op_junk = {payload(cycle, 28), payload(cycle, 27), payload(cycle, 26)};
    op_fields = flags[F_OP] ? op_word : op_junk[81:0];
    {op_packet, op_cmd, op_slot, op_active, op_group, op_src_index, op_src_const, op_src_swizzle, op_src_neg,
     op_src_abs, op_dst_index, op_dst_mask} = op_fields;
    op_data = flags[F_OP_DATA] ? op_data_word : {payload(cycle, 25), payload(cycle, 24)};
    op_history[cycle % HISTORY] = op_fields;

    wb_junk = {payload(cycle, 30), payload(cycle, 29)};
    for (int l = 0; l < 4; l++) begin
      wb_valid[l] = flags[F_WB + l];
      {wb_slot[2*l +: 2], wb_addr[8*l +: 8], wb_mask[4*l +: 4]} = flags[F_WB + l] ? wb_word[l] : wb_junk[14*l +: 14];
      for (int c = 0; c < 4; c++) begin
        wb_data[128*l + 32*c +: 32] = payload(cycle, 4 * l + c);
      end
    end

    // the fields of a second beat are junk, because the top takes that beat by timing
    ret_valid = flags[F_RET];
    ret_junk = payload(cycle, 31);
    ret_fields = ret_junk[18:0];
    if (flags[F_RET] && ret_word[18] == 1'b0) begin
      ret_fields = ret_word;
    end else if (flags[F_RET]) begin
      ret_fields[18] = 1'b1;
    end
    {ret_beat, ret_lane, ret_addr, ret_mask, ret_active} = ret_fields;
    for (int w = 0; w < 8; w++) begin
      ret_data[32*w +: 32] = payload(cycle, 16 + w);
    end
  endtask

  // checking

  task automatic mismatch(input int cycle, input string what);
    mismatches++;
    $display("MISMATCH %s cycle %0d: %s", test_name, cycle, what);
  endtask

  task automatic check_bit(input int cycle, input string name, input logic got, input logic expected);
    if (got !== expected) begin
      mismatch(cycle, $sformatf("%s expected %0b, got %0b", name, expected, got));
    end
  endtask

  task automatic check_lane(input int cycle, input int lane);
    logic [81:0]  op_fields;
    logic [39:0]  head;
    logic [23:0]  swizzle;
    logic [2:0]   negate;
    logic [2:0]   absolute;
    logic [11:0]  destination;
    logic [1:0]   select;
    logic [31:0]  tag;
    logic [31:0]  expected;
    logic [31:0]  got;
    logic [13:0]  meta_got;
    logic [397:0] now;

    meta_got = {opnd_slot[2*lane +: 2], opnd_dst_addr[8*lane +: 8], opnd_dst_mask[4*lane +: 4]};
    now = {meta_got, opnd_data[384*lane +: 384]};
    if (!flags[F_OPND + lane]) begin
      if (opnd_defined[lane] && now !== opnd_last[lane]) begin
        mismatch(cycle, $sformatf("lane %0d operand outputs changed while opnd_valid was low", lane));
      end
      return;
    end

    if (meta_got !== meta_word[lane]) begin
      mismatch(cycle, $sformatf("lane %0d slot/dst_addr/dst_mask expected %0d/%02h/%01h, got %0d/%02h/%01h", lane,
                                meta_word[lane][13:12], meta_word[lane][11:4], meta_word[lane][3:0],
                                meta_got[13:12], meta_got[11:4], meta_got[3:0]));
    end
    op_fields = op_history[(cycle + HISTORY - 9) % HISTORY];
    {head, swizzle, negate, absolute, destination} = op_fields;
    for (int s = 0; s < 3; s++) begin
      for (int c = 0; c < 4; c++) begin
        select = swizzle[8*s + 2*c +: 2];
        tag = tag_word[lane][s][select];
        if (tag == 0) begin
          continue;
        end
        expected = tag_value(cycle, tag, lane, int'(select));
        if (absolute[s]) begin
          expected[31] = 1'b0;
        end
        if (negate[s]) begin
          expected[31] = ~expected[31];
        end
        got = opnd_data[384*lane + 128*s + 32*c +: 32];
        if (got !== expected) begin
          mismatch(cycle, $sformatf("lane %0d opnd_data source %0d component %0d expected %08h, got %08h",
                                    lane, s, c, expected, got));
        end
      end
    end
    opnd_last[lane] = now;
    opnd_defined[lane] = 1;
  endtask

  task automatic check(input int cycle);
    // outputs may change at an edge in reset, and stay undefined until the next valid one
    if (flags[F_TOP_RESET]) begin
      cfg_defined = 0;
    end
    if (flags[F_LANE_RESET]) begin
      for (int l = 0; l < 4; l++) begin
        opnd_defined[l] = 0;
      end
    end

    if (flags[F_TOP_KNOWN]) begin
      check_bit(cycle, "ret_rx_ready", ret_rx_ready, flags[F_RX_READY]);
      check_bit(cycle, "ret_credit", ret_credit, flags[F_CREDIT]);
      check_bit(cycle, "ret_slot_req", ret_slot_req, flags[F_SLOT_REQ]);
      check_bit(cycle, "cfg_valid", cfg_valid, flags[F_CFG_VALID]);
      if (flags[F_CFG_VALID]) begin
        if (cfg_data !== cfg_word) begin
          mismatch(cycle, $sformatf("cfg_data expected %08h, got %08h", cfg_word, cfg_data));
        end
        cfg_last = cfg_data;
        cfg_defined = 1;
      end else if (cfg_defined && cfg_data !== cfg_last) begin
        mismatch(cycle, "cfg_data changed while cfg_valid was low");
      end
    end
    if (flags[F_LANE_KNOWN]) begin
      for (int l = 0; l < 4; l++) begin
        check_bit(cycle, $sformatf("opnd_valid[%0d]", l), opnd_valid[l], flags[F_OPND + l]);
        check_lane(cycle, l);
      end
    end

    // figures from the outputs alone
    if (flags[F_PROBE]) begin
      probe_edge = cycle;
      probe_armed = 1;
    end
    if (probe_armed && opnd_valid[0]) begin
      latency = cycle - probe_edge;
      probe_armed = 0;
    end
    if (flags[F_WINDOW]) begin
      window_cycles++;
      window_lanes += $countones(opnd_valid);
    end
  endtask

  task automatic finish(input int simulated);
    $display("FIGURE cycles %0d", simulated);
    if (window_cycles > 0) begin
      if ((384 * window_lanes) % window_cycles == 0) begin
        $display("FIGURE operand_bits_per_cycle %0d", 384 * window_lanes / window_cycles);
      end else begin
        $display("FIGURE operand_bits_per_cycle %0.2f", 384.0 * window_lanes / window_cycles);
      end
    end
    if (latency >= 0) begin
      $display("FIGURE operand_latency_cycles %0d", latency);
    end
    if (mismatches == 0 && !broken) begin
      $display("BENCH PASS");
    end else begin
      $display("%s: %0d mismatches", test_name, mismatches);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // clock

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // run

  initial begin
    string header;
    string keyword;
    string name;
    int count;
    int simulated;

    mismatches = 0;
    broken = 0;
    repeat_left = 0;
    flags = '0;
    op_word = '0;
    op_data_word = '0;
    ret_word = '0;
    cfg_word = '0;
    cfg_defined = 0;
    cfg_last = '0;
    probe_edge = 0;
    probe_armed = 0;
    latency = -1;
    window_cycles = 0;
    window_lanes = 0;
    for (int l = 0; l < 4; l++) begin
      wb_word[l] = '0;
      meta_word[l] = '0;
      opnd_defined[l] = 0;
      opnd_last[l] = '0;
      for (int s = 0; s < 3; s++) begin
        for (int c = 0; c < 4; c++) begin
          tag_word[l][s][c] = '0;
        end
      end
    end
    for (int i = 0; i < HISTORY; i++) begin
      op_history[i] = '0;
    end
    seed = '0;
    cycles = 0;
    scan_en = 1'b0;
    scan_in = '0;
    rst_n = 1'b0;
    ret_tx_ready = 1'b0;
    drive(0);
    rst_n = 1'b0;

    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH ERROR: no +test=NAME given");
      $display("BENCH FAIL");
      $finish;
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    case_file = $fopen({"tests/cases/", test_name, ".txt"}, "r");
    if (case_file == 0) begin
      $display("BENCH ERROR: cannot open tests/cases/%s.txt", test_name);
      $display("BENCH FAIL");
      $finish;
    end
    count = $fgets(header, case_file);
    count = $fscanf(case_file, "%s %s %h %h", keyword, name, seed, cycles);
    if (count != 4 || keyword != "case" || name != test_name) begin
      $display("BENCH ERROR: tests/cases/%s.txt has no valid header", test_name);
      $display("BENCH FAIL");
      $finish;
    end
    $display("test %s: %0d cycles at %0.3f ns", test_name, cycles, period_ns);

    fork
      begin
        #((cycles + 64) * period_ns);
        $display("BENCH ERROR: watchdog expired");
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    simulated = 0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      simulated = cycle + 1;
      if (repeat_left > 0) begin
        repeat_left--;
      end else begin
        read_record();
      end
      if (broken) begin
        break;
      end
      drive(cycle);
      @(posedge clk);
      @(negedge clk);
      check(cycle);
      if (mismatches >= MAX_MISMATCHES) begin
        $display("stopping after %0d mismatches", mismatches);
        break;
      end
    end
    finish(simulated);
  end

endmodule
