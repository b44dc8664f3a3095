package chert_pkg;

  // sizing
  localparam int COLLECTOR_ENTRIES = 8;
  // A bank writes at one edge in four under full-rate reads, so results whose ALU latencies differ
  // arrive faster than it drains. Five entries hold every burst while those latencies span at most
  // 16 cycles.
  localparam int QUEUE_DEPTH = 5;
  localparam int GROUPS = 16;
  localparam int RETURN_ENTRIES = 64;
  localparam int RETURN_WAIT_LIMIT = 32;

  // scan chains
  localparam int LANE_CHAINS = 4;
  localparam int TOP_CHAINS = 4;
  localparam int BLOCK_CHAINS = TOP_CHAINS + 4 * LANE_CHAINS;

endpackage
