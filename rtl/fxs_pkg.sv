package fxs_pkg;

  // group size
  localparam int INSTANCES = 2;
  localparam int LANES = 4;
  localparam int ROUND_CYCLES = 20;
  localparam int SLOTS = ROUND_CYCLES * INSTANCES;
  localparam int SLOT_BITS = 7;
  localparam int CLIENTS = 32;
  localparam int CLIENT_BITS = 5;
  localparam int GROUPS = 4;
  localparam int ALL_CLIENTS = CLIENTS * GROUPS;

  // blocks
  localparam int BLOCK_BITS = 66;
  localparam int PAYLOAD_BITS = 64;

  // elastic buffer
  localparam int BANKS = 8;
  localparam int ROWS = 64;
  localparam int ROW_BITS = 6;
  localparam int PLACES = BANKS * ROWS;
  localparam int PLACE_BITS = 9;
  localparam int WRITE_DEPTH = 8;
  localparam int OCC_BITS = 10;

  // scheduler
  localparam int DATA_DEPTH = INSTANCES == 2 ? 23 : INSTANCES == 3 ? 31 : 37;
  localparam int PREFETCH = DATA_DEPTH + 28;

  // overhead
  localparam int FRAME_BLOCKS = 8;
  localparam int MULTIFRAME_FRAMES = 32;
  localparam int INTERVAL_BITS = 10;
  localparam int INTERVAL_RESET = 1023;

  // pacing
  localparam int CREDIT_BITS = 12;
  localparam int VISIT_CYCLES = 256;

  // 64b/66b control codes
  localparam logic [1:0] SYNC_DATA = 2'b01;
  localparam logic [1:0] SYNC_CONTROL = 2'b10;
  localparam logic [7:0] TYPE_IDLE = 8'h1e;
  localparam logic [7:0] TYPE_START = 8'h78;
  localparam logic [7:0] TYPE_ORDERED_SET = 8'h4b;

endpackage
