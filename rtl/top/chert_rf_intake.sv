module chert_rf_intake
  import chert_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         op_valid,
  input  logic         op_packet,
  input  logic [1:0]   op_cmd,
  input  logic [1:0]   op_slot,
  input  logic         op_active,
  input  logic [3:0]   op_group,
  input  logic [26:0]  op_src_index,
  input  logic [2:0]   op_src_const,
  input  logic [23:0]  op_src_swizzle,
  input  logic [2:0]   op_src_neg,
  input  logic [2:0]   op_src_abs,
  input  logic [7:0]   op_dst_index,
  input  logic [3:0]   op_dst_mask,
  input  logic [63:0]  op_data,

  output logic         operation_accept,
  output logic         instruction_accept,
  output logic [3:0]   slot_accept,
  output logic         operation_tag,
  output logic [1:0]   intake_slot,
  output logic         intake_active,
  output logic [3:0]   intake_group,
  output logic [26:0]  intake_src_index,
  output logic [2:0]   intake_src_const,
  output logic [23:0]  intake_src_swizzle,
  output logic [2:0]   intake_src_neg,
  output logic [2:0]   intake_src_abs,
  output logic [7:0]   intake_dst_index,
  output logic [3:0]   intake_dst_mask,

  output logic         group_write,
  output logic [7:0]   group_write_base,
  output logic [7:0]   group_write_limit,
  input  logic [7:0]   group_base,
  input  logic [7:0]   group_limit,

  output logic         constant_write,
  output logic [8:0]   constant_write_address,
  output logic [127:0] constant_write_data,

  input  logic         queue_overrun,
  input  logic         return_overrun,
  input  logic [6:0]   returns_held,
  input  logic [6:0]   credits_held,

  output logic         cfg_valid,
  output logic [31:0]  cfg_data
);

  localparam int ENTRIES_PER_SLOT = COLLECTOR_ENTRIES / 4;
  localparam logic [2:0] AGE_SPACED = 3'd4;
  localparam logic [2:0] AGE_FREE = 3'd5;

  logic        intake_valid;
  logic        intake_packet;
  logic [1:0]  intake_cmd;
  logic [63:0] intake_data;

  // intake register, edge 0
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      intake_valid <= 1'b0;
    end else begin
      intake_valid <= op_valid;
    end
  end

  always_ff @(posedge clk) begin
    intake_packet <= op_packet;
    intake_cmd <= op_cmd;
    intake_slot <= op_slot;
    intake_active <= op_active;
    intake_group <= op_group;
    intake_src_index <= op_src_index;
    intake_src_const <= op_src_const;
    intake_src_swizzle <= op_src_swizzle;
    intake_src_neg <= op_src_neg;
    intake_src_abs <= op_src_abs;
    intake_dst_index <= op_dst_index;
    intake_dst_mask <= op_dst_mask;
    intake_data <= op_data;
  end

  // order check
  logic [1:0] expected_slot;
  logic       drop_flag;
  logic [2:0] instruction_age [ENTRIES_PER_SLOT];
  logic [3:0] slot_acceptable;
  logic       is_operation;
  logic       is_packet;
  logic       slot_match;
  logic       first_expected;
  logic       spaced;
  logic       collector_free;
  logic       slot_order;
  logic       collector_overrun;
  logic       packet_accept;
  logic       packet_misplaced;

  assign is_operation = intake_valid && !intake_packet;
  assign is_packet = intake_valid && intake_packet;
  assign slot_match = intake_slot == expected_slot;
  assign first_expected = expected_slot == 2'd0;
  assign spaced = instruction_age[0] >= AGE_SPACED;
  assign collector_free = instruction_age[ENTRIES_PER_SLOT-1] == AGE_FREE;

  // slot_acceptable holds, for each slot, whether an operation of that slot would be accepted now
  for (genvar t = 0; t < 4; t++) begin : gen_slot
    assign slot_accept[t] = is_operation && intake_slot == 2'(t) && slot_acceptable[t];
  end

  assign operation_accept = slot_accept != 4'd0;
  assign instruction_accept = slot_accept[0];
  assign slot_order = is_operation && (!slot_match || (first_expected && !spaced));
  assign collector_overrun = is_operation && slot_match && first_expected && spaced && !collector_free;
  assign packet_accept = is_packet && first_expected;
  assign packet_misplaced = is_packet && !first_expected;

  // next order-check state
  logic [1:0] expected_next;
  logic       drop_next;
  logic [2:0] aged [ENTRIES_PER_SLOT];
  logic [2:0] age_next [ENTRIES_PER_SLOT];

  always_comb begin
    expected_next = expected_slot;
    drop_next = drop_flag;
    if (is_operation) begin
      expected_next = intake_slot + 2'd1;
      if (slot_order || collector_overrun) begin
        drop_next = 1'b1;
      end else if (instruction_accept) begin
        drop_next = 1'b0;
      end
    end
  end

  // cycles since each of the newest accepted slot-0 operations entered, saturating at 5, for the
  // four-cycle spacing of slot 0 and the collector check
  always_comb begin
    for (int i = 0; i < ENTRIES_PER_SLOT; i++) begin
      aged[i] = (instruction_age[i] == AGE_FREE) ? AGE_FREE : instruction_age[i] + 3'd1;
    end
    if (instruction_accept) begin
      age_next[0] = 3'd1;
      for (int i = 1; i < ENTRIES_PER_SLOT; i++) begin
        age_next[i] = aged[i-1];
      end
    end else begin
      for (int i = 0; i < ENTRIES_PER_SLOT; i++) begin
        age_next[i] = aged[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expected_slot <= 2'd0;
      drop_flag <= 1'b0;
      slot_acceptable <= 4'b0001;
      for (int i = 0; i < ENTRIES_PER_SLOT; i++) begin
        instruction_age[i] <= AGE_FREE;
      end
    end else begin
      expected_slot <= expected_next;
      drop_flag <= drop_next;
      slot_acceptable[0] <= expected_next == 2'd0 && age_next[0] >= AGE_SPACED && age_next[ENTRIES_PER_SLOT-1] == AGE_FREE;
      for (int t = 1; t < 4; t++) begin
        slot_acceptable[t] <= expected_next == 2'(t) && !drop_next;
      end
      for (int i = 0; i < ENTRIES_PER_SLOT; i++) begin
        instruction_age[i] <= age_next[i];
      end
    end
  end

  // constant tag, 1 in reset so that the first instruction gets 0
  logic last_tag;

  assign operation_tag = (intake_slot == 2'd0) ? !last_tag : last_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_tag <= 1'b1;
    end else if (instruction_accept) begin
      last_tag <= !last_tag;
    end
  end

  // packet decode
  logic constant_first;
  logic constant_second;
  logic constant_pending;
  logic constant_broken;
  logic register_read;

  assign constant_first = packet_accept && intake_cmd == 2'd0;
  assign constant_second = packet_accept && intake_cmd == 2'd1;
  assign group_write = packet_accept && intake_cmd == 2'd2;
  assign register_read = packet_accept && intake_cmd == 2'd3;

  assign group_write_base = intake_data[7:0];
  assign group_write_limit = intake_data[15:8];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      constant_pending <= 1'b0;
    end else begin
      constant_pending <= constant_first;
    end
  end

  assign constant_write = constant_second && constant_pending;
  assign constant_broken = constant_second != constant_pending;

  // constant staging
  logic        staging_clock;
  logic [8:0]  staged_address;
  logic [63:0] staged_data;

  chert_clock_gate u_staging_gate (
    .clk       (clk),
    .enable    (constant_first),
    .scan_en   (scan_en),
    .gated_clk (staging_clock)
  );

  always_ff @(posedge staging_clock) begin
    staged_address <= intake_src_index[8:0];
    staged_data <= intake_data;
  end

  assign constant_write_address = staged_address;
  assign constant_write_data = {intake_data, staged_data};

  // status
  logic [4:0] status;
  logic [4:0] status_events;
  logic       status_read;

  assign status_events = {return_overrun, queue_overrun, collector_overrun,
                          packet_misplaced || constant_broken, slot_order};
  assign status_read = register_read && intake_data[7:0] == 8'h00;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status <= 5'd0;
    end else if (status_read) begin
      status <= status_events;
    end else begin
      status <= status | status_events;
    end
  end

  // configuration read
  logic [15:0] read_data;
  logic        response_valid;
  logic        response_returns;
  logic [15:0] response_data;
  logic [15:0] cfg_data_low;

  // bit 5 of STATUS is the spare and reads 0
  always_comb begin
    case (intake_data[7:0])
      8'h00: read_data = {10'd0, 1'b0, status};
      8'h01: read_data = {group_limit, group_base};
      default: read_data = 16'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
      cfg_valid <= 1'b0;
    end else begin
      response_valid <= register_read;
      cfg_valid <= response_valid;
    end
  end

  // RETURNS is taken a cycle late, when the link's counts stand as they did after the read's entry edge
  always_ff @(posedge clk) begin
    response_data <= read_data;
    response_returns <= intake_data[7:0] == 8'h02;
    if (response_valid) begin
      if (response_returns) begin
        cfg_data_low <= {1'b0, credits_held, 1'b0, returns_held};
      end else begin
        cfg_data_low <= response_data;
      end
    end
  end

  // no register reaches bits 31 to 16
  assign cfg_data = {16'd0, cfg_data_low};

endmodule
