// Centaury-SF shared sizes and encodings
package sf_pkg;

  // sizing
  localparam int QUEUE_DEPTH = 24;
  localparam int BANKS = 8;
  localparam int WAYS = 4;
  localparam int SETS = 256;
  localparam int ROB_ENTRIES = 64;
  localparam int DECISION_SLOTS = 8;
  localparam int VICTIM_ENTRIES = 4;
  localparam int BACKINV_SLOTS = 2;
  localparam int BANK_SCAN_CHAINS = 2;
  localparam int TOP_SCAN_CHAINS = 4;
  localparam int SCAN_CHAINS = BANKS * BANK_SCAN_CHAINS + TOP_SCAN_CHAINS;

  // address split
  localparam int ADDR_BITS = 46;
  localparam int TAG_BITS = 26;
  localparam int SET_BITS = 8;
  localparam int LINE_BITS = 3;
  localparam int BANK_BITS = 3;
  localparam int SEQ_BITS = 6;
  localparam int LOOKUP_TAG_BITS = 8;
  localparam int SNOOP_TAG_BITS = 10;
  localparam int BACKINV_ADDR_BITS = 40;

  // SRAM word: tag, state, count, even parity
  localparam int COUNT_BITS = 4;
  localparam int STATE_BITS = 3;
  localparam int WORD_BITS = TAG_BITS + STATE_BITS + COUNT_BITS + 1;

  // region states
  typedef enum logic [2:0] {
    REGION_INVALID        = 3'd0,
    REGION_PENDING_CLEAN  = 3'd1,
    REGION_CLEAN_CLEAN    = 3'd2,
    REGION_CLEAN_DIRTY    = 3'd3,
    REGION_PENDING_DIRTY  = 3'd4,
    REGION_DIRTY_INVALID  = 3'd5,
    REGION_DIRTY_CLEAN    = 3'd6,
    REGION_DIRTY_DIRTY    = 3'd7
  } region_state_t;

  // region response and the combined response on fills
  localparam logic [1:0] RESPONSE_NONE = 2'd0;
  localparam logic [1:0] RESPONSE_CLEAN = 2'd1;
  localparam logic [1:0] RESPONSE_DIRTY = 2'd2;

  // local operations
  localparam logic [1:0] OP_READ_LOOKUP = 2'd0;
  localparam logic [1:0] OP_WRITE_LOOKUP = 2'd1;
  localparam logic [1:0] OP_FILL = 2'd2;
  localparam logic [1:0] OP_EVICT = 2'd3;

  // snoop types
  localparam logic [3:0] SNOOP_READ = 4'd0;
  localparam logic [3:0] SNOOP_WRITE = 4'd1;
  localparam logic [3:0] SNOOP_INVALIDATE = 4'd2;

endpackage
