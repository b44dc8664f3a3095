module chert_rf_writeback_lane
  import chert_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         wb_valid,
  input  logic [1:0]   wb_slot,
  input  logic [7:0]   wb_addr,
  input  logic [3:0]   wb_mask,
  input  logic [127:0] wb_data,

  input  logic [3:0]   bank_read_plus3,
  input  logic [3:0]   bank_read_plus4,
  input  logic         return_place,
  input  logic [1:0]   return_bank,
  input  logic         return_write,
  input  logic [1:0]   return_write_bank,
  input  logic [7:0]   return_write_addr,
  input  logic [3:0]   return_write_mask,
  input  logic [127:0] return_write_data,

  output logic         alu_entering,
  output logic [3:0]   bank_clear,
  output logic         queue_overrun,

  output logic         wr_valid,
  output logic [1:0]   wr_bank,
  output logic [7:0]   wr_addr,
  output logic [3:0]   wr_mask,
  output logic [127:0] wr_data
);

  localparam int COUNT_BITS = $clog2(QUEUE_DEPTH + 1);

  // input register, edge n
  logic         result_valid;
  logic [1:0]   result_slot;
  logic [7:0]   result_addr;
  logic [3:0]   result_mask;
  logic [127:0] result_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= wb_valid;
    end
  end

  always_ff @(posedge clk) begin
    result_slot <= wb_slot;
    result_addr <= wb_addr;
    result_mask <= wb_mask;
    result_data <= wb_data;
  end

  assign alu_entering = result_valid;

  // pending-write mirror of the lane's bank queues
  logic [COUNT_BITS-1:0] pending [4];
  logic [COUNT_BITS-1:0] older [4];
  logic [3:0]            bank_full;
  logic [3:0]            clear_next;
  logic [3:0]            full_next;
  logic [3:0]            enter;
  logic                  result_accept;

  // pending holds the count after edge n+2, older the writes still pending after edge n+3
  for (genvar t = 0; t < 4; t++) begin : gen_bank
    logic older_zero;
    logic older_one;
    logic older_below_full;
    logic older_full;

    assign older[t] = pending[t] - COUNT_BITS'(pending[t] != '0 && !bank_read_plus3[t]);
    assign older_zero = older[t] == '0;
    assign older_one = older[t] == COUNT_BITS'(1);
    assign older_below_full = older[t] == COUNT_BITS'(QUEUE_DEPTH - 1);
    assign older_full = older[t] == COUNT_BITS'(QUEUE_DEPTH);
    assign enter[t] = (result_accept && result_slot == 2'(t)) || (return_place && return_bank == 2'(t));

    // flags of the next cycle, when bank_read_plus4 is the read at its edge n+3
    assign clear_next[t] = enter[t] ? older_zero && !bank_read_plus4[t] : older_zero || (older_one && !bank_read_plus4[t]);
    assign full_next[t] = bank_read_plus4[t] && (enter[t] ? older_below_full : older_full);
  end

  assign queue_overrun = result_valid && bank_full[result_slot];
  assign result_accept = result_valid && !bank_full[result_slot];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int t = 0; t < 4; t++) begin
        pending[t] <= '0;
      end
      bank_clear <= 4'hf;
      bank_full <= 4'd0;
    end else begin
      for (int t = 0; t < 4; t++) begin
        pending[t] <= older[t] + COUNT_BITS'(enter[t]);
      end
      bank_clear <= clear_next;
      bank_full <= full_next;
    end
  end

  // forward stage, edge n+1
  logic         forward_valid;
  logic         forward_clock;
  logic [1:0]   forward_slot;
  logic [7:0]   forward_addr;
  logic [3:0]   forward_mask;
  logic [127:0] forward_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forward_valid <= 1'b0;
    end else begin
      forward_valid <= result_accept;
    end
  end

  chert_clock_gate u_forward_gate (
    .clk       (clk),
    .enable    (result_valid),
    .scan_en   (scan_en),
    .gated_clk (forward_clock)
  );

  always_ff @(posedge forward_clock) begin
    forward_slot <= result_slot;
    forward_addr <= result_addr;
    forward_mask <= result_mask;
    forward_data <= result_data;
  end

  // write-back bus launch, edge n+2, an ALU result or a return thread write
  logic launch_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
    end else begin
      wr_valid <= forward_valid || return_write;
    end
  end

  chert_clock_gate u_launch_gate (
    .clk       (clk),
    .enable    (forward_valid || return_write),
    .scan_en   (scan_en),
    .gated_clk (launch_clock)
  );

  always_ff @(posedge launch_clock) begin
    if (forward_valid) begin
      wr_bank <= forward_slot;
      wr_addr <= forward_addr;
      wr_mask <= forward_mask;
      wr_data <= forward_data;
    end else begin
      wr_bank <= return_write_bank;
      wr_addr <= return_write_addr;
      wr_mask <= return_write_mask;
      wr_data <= return_write_data;
    end
  end

endmodule
