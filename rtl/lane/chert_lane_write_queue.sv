module chert_lane_write_queue #(
  parameter int DEPTH = chert_pkg::QUEUE_DEPTH
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         capture_valid,
  input  logic [7:0]   capture_address,
  input  logic [3:0]   capture_mask,
  input  logic [127:0] capture_data,
  input  logic         read_enable,
  input  logic [7:0]   read_address,
  output logic [3:0]   sram_enable,
  output logic         sram_write,
  output logic [7:0]   sram_address,
  output logic [127:0] sram_write_data,
  output logic [3:0]   bypass_hit,
  output logic [127:0] bypass_data
);

  localparam int CANDIDATES = DEPTH + 1;

  logic [DEPTH-1:0]        entry_valid;
  logic [DEPTH-1:0]        head;
  logic [DEPTH-1:0]        tail;
  logic [DEPTH-1:0][7:0]   entry_address;
  logic [DEPTH-1:0][3:0]   entry_mask;
  logic [DEPTH-1:0][127:0] entry_data;

  logic pending;
  logic write_now;
  logic pop;
  logic push;

  // the oldest pending write goes to the bank at every edge without a read
  assign pending = |entry_valid;
  assign write_now = !read_enable && (pending || capture_valid);
  assign pop = !read_enable && pending;
  assign push = capture_valid && (read_enable || pending);

  // pointers and valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      head <= DEPTH'(1);
      tail <= DEPTH'(1);
    end else begin
      entry_valid <= (entry_valid & ~(head & {DEPTH{pop}})) | (tail & {DEPTH{push}});
      if (pop) begin
        head <= {head[DEPTH-2:0], head[DEPTH-1]};
      end
      if (push) begin
        tail <= {tail[DEPTH-2:0], tail[DEPTH-1]};
      end
    end
  end

  // entries
  for (genvar i = 0; i < DEPTH; i++) begin : gen_entry
    logic         entry_clk;
    logic [7:0]   address;
    logic [3:0]   mask;
    logic [127:0] data;

    chert_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (push && tail[i]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    // The kit's flops have only an inverting output. Entries and the bypass registers hold the
    // complement, so the inverter behind each flop folds into the logic on either side.
    always_ff @(posedge entry_clk) begin
      address <= ~capture_address;
      mask <= ~capture_mask;
      data <= ~capture_data;
    end

    assign entry_address[i] = ~address;
    assign entry_mask[i] = ~mask;
    assign entry_data[i] = ~data;
  end

  // oldest write
  logic [7:0]   head_address;
  logic [3:0]   head_mask;
  logic [127:0] head_data;
  logic [3:0]   write_mask;

  always_comb begin
    head_address = '0;
    head_mask = '0;
    head_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_address = head_address | (entry_address[i] & {8{head[i]}});
      head_mask = head_mask | (entry_mask[i] & {4{head[i]}});
      head_data = head_data | (entry_data[i] & {128{head[i]}});
    end
  end

  assign write_mask = pending ? head_mask : capture_mask;

  // bank port
  assign sram_enable = {4{read_enable}} | (write_mask & {4{write_now}});
  assign sram_write = write_now;
  assign sram_address = read_enable ? read_address : (pending ? head_address : capture_address);
  assign sram_write_data = pending ? head_data : capture_data;

  // hazard bypass: the read address is compared with every pending write of the
  // bank in the cycle before the read edge
  logic [CANDIDATES-1:0]        match;
  logic [CANDIDATES-1:0][3:0]   candidate_mask;
  logic [CANDIDATES-1:0][127:0] candidate_data;
  logic [CANDIDATES-1:0][3:0]   select;
  logic [3:0]                   hit;
  logic [127:0]                 merge_data;

  for (genvar i = 0; i < DEPTH; i++) begin : gen_match
    assign match[i] = entry_valid[i] && entry_address[i] == read_address;
  end

  assign match[DEPTH] = capture_valid && capture_address == read_address;
  assign candidate_mask = {capture_mask, entry_mask};
  assign candidate_data = {capture_data, entry_data};

  chert_lane_merge_select #(
    .CANDIDATES (CANDIDATES)
  ) u_merge_select (
    .match  (match),
    .mask   (candidate_mask),
    .select (select),
    .hit    (hit)
  );

  for (genvar c = 0; c < 4; c++) begin : gen_component
    logic [CANDIDATES-1:0][31:0] term;
    logic [31:0]                 merged;

    for (genvar i = 0; i < CANDIDATES; i++) begin : gen_candidate
      assign term[i] = candidate_data[i][32 * c +: 32] & {32{select[i][c]}};
    end

    always_comb begin
      merged = '0;
      for (int i = 0; i < CANDIDATES; i++) begin
        merged = merged | term[i];
      end
    end

    assign merge_data[32 * c +: 32] = merged;
  end

  // bypass registers, loaded at the read edge
  logic bypass_clk;

  chert_clock_gate u_bypass_gate (
    .clk       (clk),
    .enable    (read_enable),
    .scan_en   (scan_en),
    .gated_clk (bypass_clk)
  );

  logic [3:0]   bypass_hit_n;
  logic [127:0] bypass_data_n;

  always_ff @(posedge bypass_clk) begin
    bypass_hit_n <= ~hit;
    bypass_data_n <= ~merge_data;
  end

  assign bypass_hit = ~bypass_hit_n;
  assign bypass_data = ~bypass_data_n;

endmodule
