module chert_rf_return_link
  import chert_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,

  input  logic       ret_valid,
  input  logic       ret_beat,
  input  logic       ret_tx_ready,
  output logic       ret_credit,
  output logic       ret_rx_ready,
  output logic       ret_slot_req,

  input  logic       complete,
  output logic       first_beat,
  output logic       second_beat,
  output logic       first_dropped,
  output logic       head_present,
  output logic       leave,
  output logic [6:0] credits_held,
  output logic [6:0] returns_held
);

  localparam int WAIT_BITS = $clog2(RETURN_WAIT_LIMIT + 1);

  // input register
  logic valid_in;
  logic beat_in;
  logic tx_ready_in;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_in <= 1'b0;
      beat_in <= 1'b0;
      tx_ready_in <= 1'b0;
    end else begin
      valid_in <= ret_valid;
      beat_in <= ret_beat;
      tx_ready_in <= ret_tx_ready;
    end
  end

  // The link state is kept as it stood before the last edge, and the effect of the transfer captured at that
  // edge is added here. Only ret_credit needs ret_tx_ready ahead of the input register.
  logic [6:0] credits_before;
  logic [6:0] returns_before;
  logic [6:0] total_before;
  logic [6:0] credits;
  logic [6:0] returns;
  logic [6:0] total;
  logic       credit_held;
  logic       first_offered;

  // the cycle after an accepted first beat is its second beat, whatever ret_valid and ret_beat say
  assign first_offered = valid_in && !beat_in && !second_beat;
  assign first_beat = tx_ready_in && first_offered && credit_held;
  assign first_dropped = first_offered && !first_beat;

  // ret_credit is the credit sent at the last edge
  always_comb begin
    if (tx_ready_in) begin
      credits = credits_before + 7'(ret_credit) - 7'(first_beat);
      total = total_before + 7'(ret_credit) - 7'(leave);
    end else begin
      credits = 7'd0;
      total = returns_before - 7'(leave);
    end
  end

  assign returns = returns_before + 7'(first_beat) - 7'(leave);

  // the counts after the previous edge, for the RETURNS read
  assign credits_held = credits_before;
  assign returns_held = returns_before;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ret_rx_ready <= 1'b0;
      ret_credit <= 1'b0;
      second_beat <= 1'b0;
      leave <= 1'b0;
      credits_before <= 7'd0;
      credit_held <= 1'b0;
      returns_before <= 7'd0;
      total_before <= 7'd0;
    end else begin
      ret_rx_ready <= 1'b1;
      ret_credit <= ret_tx_ready && total < 7'(RETURN_ENTRIES);
      second_beat <= first_beat;
      leave <= complete;
      credits_before <= credits;
      credit_held <= credits != 7'd0;
      returns_before <= returns;
      total_before <= total;
    end
  end

  // returns whose second beat entered before this cycle
  logic [6:0] ready_count;
  logic [6:0] ready_next;

  assign ready_next = ready_count + 7'(second_beat) - 7'(complete);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_count <= 7'd0;
      head_present <= 1'b0;
    end else begin
      ready_count <= ready_next;
      head_present <= ready_next != 7'd0;
    end
  end

  // wait count
  logic [WAIT_BITS-1:0] wait_before;
  logic [WAIT_BITS-1:0] wait_count;

  always_comb begin
    if (leave || returns == 7'd0) begin
      wait_count = '0;
    end else if (wait_before == WAIT_BITS'(RETURN_WAIT_LIMIT)) begin
      wait_count = wait_before;
    end else begin
      wait_count = wait_before + 1'b1;
    end
  end

  // a count at the limit minus one reaches the limit at the next edge unless a return completes now,
  // because a return waiting that long keeps the buffer from emptying
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_before <= '0;
      ret_slot_req <= 1'b0;
    end else begin
      wait_before <= wait_count;
      ret_slot_req <= !complete && wait_count >= WAIT_BITS'(RETURN_WAIT_LIMIT - 1);
    end
  end

endmodule
