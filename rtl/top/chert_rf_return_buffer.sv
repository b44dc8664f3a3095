module chert_rf_return_buffer
  import chert_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         ret_valid,
  input  logic         ret_beat,
  input  logic [1:0]   ret_lane,
  input  logic [7:0]   ret_addr,
  input  logic [3:0]   ret_mask,
  input  logic [3:0]   ret_active,
  input  logic [255:0] ret_data,
  input  logic         ret_tx_ready,
  output logic         ret_credit,
  output logic         ret_rx_ready,
  output logic         ret_slot_req,

  input  logic [3:0]   alu_entering,
  input  logic [15:0]  bank_clear,
  input  logic [3:0]   scheduled_plus4,
  input  logic [3:0]   intake_read,

  output logic [3:0]   place,
  output logic [1:0]   place_bank,

  output logic [3:0]   return_write,
  output logic [1:0]   return_write_bank,
  output logic [7:0]   return_write_addr,
  output logic [3:0]   return_write_mask,
  output logic [127:0] return_write_data,

  output logic         return_overrun,
  output logic [6:0]   returns_held,
  output logic [6:0]   credits_held
);

  // input register
  logic [1:0]   beat_lane;
  logic [7:0]   beat_addr;
  logic [3:0]   beat_mask;
  logic [3:0]   beat_active;
  logic [255:0] beat_data;

  always_ff @(posedge clk) begin
    beat_lane <= ret_lane;
    beat_addr <= ret_addr;
    beat_mask <= ret_mask;
    beat_active <= ret_active;
    beat_data <= ret_data;
  end

  // link
  logic first_beat;
  logic second_beat;
  logic head_present;
  logic complete;
  logic leave;

  chert_rf_return_link u_link (
    .clk           (clk),
    .rst_n         (rst_n),
    .ret_valid     (ret_valid),
    .ret_beat      (ret_beat),
    .ret_tx_ready  (ret_tx_ready),
    .ret_credit    (ret_credit),
    .ret_rx_ready  (ret_rx_ready),
    .ret_slot_req  (ret_slot_req),
    .complete      (complete),
    .first_beat    (first_beat),
    .second_beat   (second_beat),
    .first_dropped (return_overrun),
    .head_present  (head_present),
    .leave         (leave),
    .credits_held  (credits_held),
    .returns_held  (returns_held)
  );

  // pointers
  logic [5:0] head_pointer;
  logic [5:0] next_pointer;
  logic [5:0] tail_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_pointer <= 6'd0;
      next_pointer <= 6'd1;
      tail_pointer <= 6'd0;
    end else begin
      if (complete) begin
        head_pointer <= next_pointer;
        next_pointer <= next_pointer + 6'd1;
      end
      if (second_beat) begin
        tail_pointer <= tail_pointer + 6'd1;
      end
    end
  end

  // One-hot select of the entry after the head for the header read. It advances one cycle after a
  // completion, from the registered leave, to keep the 64 flops off the placement path.
  logic [RETURN_ENTRIES-1:0] select_before;
  logic [RETURN_ENTRIES-1:0] next_select;

  assign next_select = leave ? {select_before[RETURN_ENTRIES-2:0], select_before[RETURN_ENTRIES-1]} : select_before;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_before <= RETURN_ENTRIES'(2);
    end else begin
      select_before <= next_select;
    end
  end

  // headers
  logic [1:0] next_lane;
  logic [7:0] next_addr;
  logic [3:0] next_mask;
  logic [3:0] next_active;

  chert_rf_return_headers u_headers (
    .clk          (clk),
    .scan_en      (scan_en),
    .write        (first_beat),
    .write_entry  (tail_pointer),
    .write_lane   (beat_lane),
    .write_addr   (beat_addr),
    .write_mask   (beat_mask),
    .write_active (beat_active),
    .read_select  (next_select),
    .read_lane    (next_lane),
    .read_addr    (next_addr),
    .read_mask    (next_mask),
    .read_active  (next_active)
  );

  // head return, with its lowest remaining thread kept one-hot
  logic [1:0] head_lane;
  logic [7:0] head_addr;
  logic [3:0] head_mask;
  logic [3:0] head_remaining;
  logic [3:0] thread_bit;
  logic       last_thread;
  logic [1:0] thread;
  logic       has_thread;

  assign thread = {thread_bit[3] || thread_bit[2], thread_bit[3] || thread_bit[1]};
  assign has_thread = thread_bit != 4'd0;

  // placement, from registers apart from the operation in the intake stage, whose source 0 may read
  // the thread's bank at edge n+4 and which is applied last
  logic [3:0] lane_clear;
  logic       lane_busy;
  logic [3:0] memory_busy;
  logic [3:0] candidate;
  logic       intake_hit;
  logic       placed_low;
  logic       placed_high;
  logic       placed;

  assign lane_clear = bank_clear[4*head_lane +: 4];
  assign lane_busy = alu_entering[head_lane];

  // a beat written at the next edge holds the memory of its threads
  assign memory_busy = {second_beat, second_beat, first_beat, first_beat};

  assign candidate = {4{head_present && !lane_busy}} & thread_bit & lane_clear & ~scheduled_plus4 & ~memory_busy;
  assign intake_hit = (intake_read & thread_bit) != 4'd0;
  assign placed_low = candidate[1:0] != 2'd0 && !intake_hit;
  assign placed_high = candidate[3:2] != 2'd0 && !intake_hit;
  assign placed = placed_low || placed_high;
  assign complete = head_present && (!has_thread || (last_thread && candidate != 4'd0 && !intake_hit));

  assign place = placed ? 4'b0001 << head_lane : 4'd0;
  assign place_bank = thread;

  // next head, from the input register when its first beat is there, else from the headers
  logic tail_at_head;
  logic tail_at_next;

  assign tail_at_head = tail_pointer == head_pointer;
  assign tail_at_next = tail_pointer == next_pointer;

  // remaining threads of the head and their lowest, from whichever source loads them
  logic [3:0] remaining_next;
  logic [3:0] thread_next;
  logic       last_next;

  always_comb begin
    if (complete) begin
      remaining_next = (first_beat && tail_at_next) ? beat_active : next_active;
    end else if (first_beat && tail_at_head) begin
      remaining_next = beat_active;
    end else if (placed) begin
      remaining_next = head_remaining & ~thread_bit;
    end else begin
      remaining_next = head_remaining;
    end
  end

  chert_rf_lowest_thread u_lowest_thread (
    .beat_active  (beat_active),
    .next_active  (next_active),
    .remaining    (head_remaining),
    .thread_bit   (thread_bit),
    .last_thread  (last_thread),
    .load_beat    (first_beat && (complete ? tail_at_next : tail_at_head)),
    .load_header  (complete),
    .placed       (placed),
    .lowest       (thread_next),
    .last         (last_next)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_remaining <= 4'd0;
      thread_bit <= 4'd0;
      last_thread <= 1'b0;
    end else begin
      head_remaining <= remaining_next;
      thread_bit <= thread_next;
      last_thread <= last_next;
    end
  end

  always_ff @(posedge clk) begin
    if (complete) begin
      if (first_beat && tail_at_next) begin
        head_lane <= beat_lane;
        head_addr <= beat_addr;
        head_mask <= beat_mask;
      end else begin
        head_lane <= next_lane;
        head_addr <= next_addr;
        head_mask <= next_mask;
      end
    end else if (first_beat && tail_at_head) begin
      head_lane <= beat_lane;
      head_addr <= beat_addr;
      head_mask <= beat_mask;
    end
  end

  // buffer memories, threads 0 and 1 from the first beat, threads 2 and 3 from the second
  logic [255:0] memory_data [2];

  chert_sram_64x256 u_return_sram0 (
    .clk        (clk),
    .enable     (first_beat || placed_low),
    .write      (first_beat),
    .address    (first_beat ? tail_pointer : head_pointer),
    .write_data (beat_data),
    .read_data  (memory_data[0])
  );

  chert_sram_64x256 u_return_sram1 (
    .clk        (clk),
    .enable     (second_beat || placed_high),
    .write      (second_beat),
    .address    (second_beat ? tail_pointer : head_pointer),
    .write_data (beat_data),
    .read_data  (memory_data[1])
  );

  // thread write, the cycle after placement
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_write <= 4'd0;
    end else begin
      return_write <= place;
    end
  end

  always_ff @(posedge clk) begin
    return_write_bank <= thread;
    return_write_addr <= head_addr;
    return_write_mask <= head_mask;
  end

  assign return_write_data = memory_data[return_write_bank[1]][128*return_write_bank[0] +: 128];

endmodule
