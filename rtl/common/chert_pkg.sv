package chert_pkg;

  // sizing
  localparam int COLLECTOR_ENTRIES = 8;
  localparam int QUEUE_DEPTH = 4;
  localparam int GROUPS = 16;
  localparam int RETURN_ENTRIES = 64;
  localparam int RETURN_WAIT_LIMIT = 32;

  // scan chains
  localparam int LANE_CHAINS = 4;
  localparam int TOP_CHAINS = 4;
  localparam int BLOCK_CHAINS = TOP_CHAINS + 4 * LANE_CHAINS;

endpackage
