module chert_lane_control #(
  parameter int ENTRIES = chert_pkg::COLLECTOR_ENTRIES
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    rd_valid,
  input  logic [1:0]              rd_slot,
  input  logic                    rd_active,
  input  logic [23:0]             rd_src_addr,
  input  logic [2:0]              rd_src_const,
  input  logic [23:0]             rd_src_swizzle,
  input  logic [2:0]              rd_src_neg,
  input  logic [2:0]              rd_src_abs,
  input  logic [7:0]              rd_dst_addr,
  input  logic [3:0]              rd_dst_mask,
  input  logic                    rd_cst_tag,
  output logic [3:0]              read_enable,
  output logic [3:0][7:0]         read_address,
  output logic [2:0][3:0]         bank_select,
  output logic [2:0]              source_constant,
  output logic [2:0]              source_tag,
  output logic [2:0][7:0]         source_swizzle,
  output logic [2:0]              source_negate,
  output logic [2:0]              source_absolute,
  output logic [2:0][ENTRIES-1:0] source_write,
  output logic [ENTRIES-1:0]      allocate,
  output logic [7:0]              destination_address,
  output logic [3:0]              destination_mask,
  output logic [ENTRIES-1:0]      leave_select,
  output logic                    leave
);

  localparam int SLOT_ENTRIES = ENTRIES / 4;

  // capture registers
  logic            capture_valid;
  logic [1:0]      capture_slot;
  logic            capture_active;
  logic [2:0][7:0] capture_address;
  logic [2:0]      capture_constant;
  logic [2:0][7:0] capture_swizzle;
  logic [2:0]      capture_negate;
  logic [2:0]      capture_absolute;
  logic            capture_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= rd_valid;
    end
  end

  always_ff @(posedge clk) begin
    capture_slot <= rd_slot;
    capture_active <= rd_active;
    capture_address <= rd_src_addr;
    capture_constant <= rd_src_const;
    capture_swizzle <= rd_src_swizzle;
    capture_negate <= rd_src_neg;
    capture_absolute <= rd_src_abs;
    capture_tag <= rd_cst_tag;
    destination_address <= rd_dst_addr;
    destination_mask <= rd_dst_mask;
  end

  logic       live;
  logic [3:0] slot_decode;
  logic [3:0] read0_bank;

  assign live = capture_valid && capture_active;
  assign slot_decode = 4'b0001 << capture_slot;
  assign read0_bank = slot_decode & {4{live && !capture_constant[0]}};

  // every captured operation takes the next collector entry of its slot, active or not
  logic [ENTRIES-1:0] entry;

  for (genvar t = 0; t < 4; t++) begin : gen_slot
    logic [SLOT_ENTRIES-1:0] next_entry;

    if (SLOT_ENTRIES > 1) begin : gen_round_robin
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          next_entry <= SLOT_ENTRIES'(1);
        end else if (capture_valid && capture_slot == 2'(t)) begin
          next_entry <= {next_entry[SLOT_ENTRIES-2:0], next_entry[SLOT_ENTRIES-1]};
        end
      end
    end else begin : gen_single_entry
      assign next_entry = 1'b1;
    end

    assign entry[t * SLOT_ENTRIES +: SLOT_ENTRIES] = next_entry & {SLOT_ENTRIES{slot_decode[t]}};
  end

  assign allocate = entry & {ENTRIES{live}};

  // entry of a live operation, stages 1 to 5
  logic [4:0][ENTRIES-1:0] entry_stage;
  logic [3:0]              tag_stage;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_stage <= '0;
      leave <= 1'b0;
    end else begin
      entry_stage <= {entry_stage[3:0], allocate};
      leave <= |entry_stage[3];
    end
  end

  always_ff @(posedge clk) begin
    tag_stage <= {tag_stage[2:0], capture_tag};
  end

  assign leave_select = entry_stage[4];

  // bank reads, source s at edge e+1+s
  logic [3:0] read1_bank;
  logic [3:0] read2_early;
  logic [3:0] read2_bank;
  logic [7:0] address1;
  logic [7:0] address2_early;
  logic [7:0] address2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read1_bank <= '0;
      read2_early <= '0;
      read2_bank <= '0;
      bank_select <= '0;
    end else begin
      read1_bank <= slot_decode & {4{live && !capture_constant[1]}};
      read2_early <= slot_decode & {4{live && !capture_constant[2]}};
      read2_bank <= read2_early;
      bank_select <= {read2_bank, read1_bank, read0_bank};
    end
  end

  always_ff @(posedge clk) begin
    address1 <= capture_address[1];
    address2_early <= capture_address[2];
    address2 <= address2_early;
  end

  for (genvar b = 0; b < 4; b++) begin : gen_bank
    assign read_enable[b] = read0_bank[b] || read1_bank[b] || read2_bank[b];
    assign read_address[b] = (capture_address[0] & {8{read0_bank[b]}}) | (address1 & {8{read1_bank[b]}}) | (address2 & {8{read2_bank[b]}});
  end

  // crossbar controls, source s at edge e+2+s
  for (genvar s = 0; s < 3; s++) begin : gen_source
    localparam int STAGES = s + 2;

    logic [STAGES-1:0][10:0] control_stage;

    always_ff @(posedge clk) begin
      control_stage <= {control_stage[STAGES-2:0], capture_constant[s], capture_swizzle[s], capture_negate[s], capture_absolute[s]};
    end

    assign {source_constant[s], source_swizzle[s], source_negate[s], source_absolute[s]} = control_stage[STAGES-1];
    assign source_tag[s] = tag_stage[s + 1];
    assign source_write[s] = entry_stage[s + 1];
  end

endmodule
