package tme_pkg;

  // key fields
  localparam int KEY_WIDTH = 72;
  localparam int TAG_LSB = 0;
  localparam int TAG_WIDTH = 32;
  localparam int SOURCE_LSB = 32;
  localparam int SOURCE_WIDTH = 24;
  localparam int CONTEXT_LSB = 56;
  localparam int CONTEXT_WIDTH = 16;

  // posting fields
  localparam int POST_WIDTH = 256;
  localparam int POST_SRC_ANY = 72;
  localparam int POST_TAG_ANY = 73;
  localparam int POST_UNX_COUNT_LSB = 74;
  localparam int UNX_COUNT_WIDTH = 16;
  localparam int POST_DESC_LSB = 128;
  localparam int DESC_WIDTH = 128;
  localparam int DESC_ADDR_LSB = 0;
  localparam int DESC_ADDR_WIDTH = 64;
  localparam int DESC_LENGTH_LSB = 64;
  localparam int DESC_LENGTH_WIDTH = 32;
  localparam int DESC_COOKIE_LSB = 96;
  localparam int DESC_COOKIE_WIDTH = 32;

  // header fields
  localparam int HDR_WIDTH = 128;
  localparam int HDR_LENGTH_LSB = 72;
  localparam int LENGTH_WIDTH = 24;
  localparam int HDR_MSG_ID_LSB = 96;
  localparam int MSG_ID_WIDTH = 24;

  // unexpected notification fields
  localparam int UNX_WIDTH = 128;
  localparam int UNX_LENGTH_LSB = 72;
  localparam int UNX_MSG_ID_LSB = 96;
  localparam int UNX_STATUS_LSB = 120;
  localparam int UNX_FLUSH_BIT = 124;
  localparam logic [3:0] UNX_WRITTEN = 4'd0;
  localparam logic [3:0] UNX_RING_DISABLED = 4'd1;
  localparam logic [3:0] UNX_RING_FULL = 4'd2;
  localparam logic [3:0] UNX_LENGTH_ERROR = 4'd3;

  // completion fields
  localparam int CPL_WIDTH = 128;
  localparam int CPL_COOKIE_LSB = 0;
  localparam int CPL_MSG_ID_LSB = 32;
  localparam int CPL_BYTES_LSB = 56;
  localparam int CPL_STATUS_LSB = 80;
  localparam logic [3:0] CPL_DELIVERED = 4'd0;
  localparam logic [3:0] CPL_TRUNCATED = 4'd1;
  localparam logic [3:0] CPL_LENGTH_ERROR = 4'd2;
  localparam logic [3:0] CPL_RETURN_OVERFLOW = 4'd3;
  localparam logic [3:0] CPL_RETURN_AGED = 4'd4;
  localparam logic [3:0] CPL_RETURN_ECC = 4'd5;
  localparam logic [3:0] CPL_FLUSH_END = 4'd6;

  // payload and host write
  localparam int FLIT_WIDTH = 512;
  localparam int FLIT_BYTES = 64;
  localparam int HOST_ADDR_WIDTH = 64;

  // sequence numbers and aging
  localparam int SEQ_WIDTH = 46;
  localparam int AGE_LIMIT_LOG2 = 44;

  // tables; WAYS is the bank's ways per set, 6 to 8
  localparam int WAYS = 8;
  localparam int SETS = 64;
  localparam int SET_WIDTH = 6;
  localparam int BANKS = 4;
  localparam int WILDCARD_WAYS = 2;
  localparam int ENTRY_DATA_WIDTH = 120;
  localparam int ENTRY_WIDTH = 128;
  localparam int ENTRY_SEQ_LSB = 72;
  localparam int WILDCARD_SRC_ANY = 72;
  localparam int WILDCARD_TAG_ANY = 73;
  localparam int WILDCARD_SEQ_LSB = 74;

  // verdicts to the delivery partition
  localparam logic [1:0] VERDICT_MATCHED = 2'd0;
  localparam logic [1:0] VERDICT_UNEXPECTED = 2'd1;
  localparam logic [1:0] VERDICT_RETURNED = 2'd2;

  // pipeline and queues
  localparam int BANK_LATENCY = 5;
  localparam int DELIVERY_OUT = 3;
  localparam int INSERT_QUEUE_DEPTH = 8;
  localparam int DLV_QUEUE_DEPTH = 32;
  localparam int POOL_DEPTH = 8;

  // scan
  localparam int PARTITION_CHAINS = 4;
  localparam int TOP_CHAINS = 25;

endpackage
