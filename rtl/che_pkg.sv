// Node constants
package che_pkg;

  // Tile command latencies
  localparam int L_EST = 2;
  localparam int L_DELTA = 6;

  // Pass length with the butterfly pipeline drain
  localparam int PASS_DRAIN = 6;

  function automatic int t_xform(input int butterflies);
    return 12 * (32 / butterflies + PASS_DRAIN) + 8;
  endfunction

  // Chain and local-sum flow control
  localparam int CHAIN_CREDITS = 16;
  localparam int CREDIT_WAIT = 64;
  localparam int LOCAL_FIFO_DEPTH = 32;

  // Slot geometry
  localparam int USERS = 8;
  localparam int SUBCARRIERS = 64;
  localparam int GROUPS = 8;
  localparam int ENTRIES_PER_GROUP = 36;
  localparam int ENTRIES = 288;
  localparam int TILES = 16;
  localparam logic [8:0] MARKER_INDEX = 9'd511;

endpackage
