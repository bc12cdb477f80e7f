// ============================================================================
// mklu_pkg.sv : shared sizes of the map-key lookup unit
// ============================================================================

package mklu_pkg;

  // sizing
  localparam int LANES_PER_PART = 2;
  localparam int PARTS          = 6;
  localparam int LANES          = LANES_PER_PART * PARTS;
  localparam int BANKS          = LANES;

  // entries and table
  localparam int KEY_W          = 64;
  localparam int VALUE_W        = 64;
  localparam int BUCKET_W       = 8;
  localparam int BANK_W         = 4;
  localparam int SLOT_W         = 13;
  localparam int ROW_TAG_W      = 19;
  localparam int BEAT_W         = 7;
  localparam int LANE_W         = 4;
  localparam int SEQ_W          = BEAT_W + LANE_W;
  localparam int BANK_SEQ_W     = 7;
  localparam int WINDOW_SLOT_W  = 3;

  // queues and buffers
  localparam int LANE_QUEUE_DEPTH = 8;
  localparam int WINDOW_DEPTH     = 8;
  localparam int RESP_QUEUE_DEPTH = 8;
  localparam int ROB_BEATS        = 32;
  localparam int ROB_INDEX_W      = 5;
  localparam int ROW_COUNT_W      = 4;
  localparam int ROB_READS        = 2;
  localparam int LOCAL_LANE_W     = (LANES_PER_PART > 1) ? $clog2(LANES_PER_PART) : 1;

  // result stream
  localparam int POSITIONS      = 8;
  localparam int POSITION_W     = 80;

  // load outcomes
  localparam logic [1:0] LOAD_NONE      = 2'd0;
  localparam logic [1:0] LOAD_INSERTED  = 2'd1;
  localparam logic [1:0] LOAD_DUPLICATE = 2'd2;
  localparam logic [1:0] LOAD_REJECTED  = 2'd3;

  // scan chains
  localparam int PART_SCAN_CHAINS = 10;
  localparam int TOP_SCAN_CHAINS  = 28;
  localparam int SCAN_CHAINS      = TOP_SCAN_CHAINS + PARTS * PART_SCAN_CHAINS;

endpackage
