package mse_pkg;

  // Stream count, set by trial synthesis within 4 to 12
  localparam int STREAMS = 5;

  // Window geometry
  localparam int TAGS = 32;
  localparam int TAG_W = 5;
  localparam int LINES_PER_TAG = 8;
  localparam int WINDOW_LINES = 256;
  localparam int SLOT_W = 8;
  localparam int LINE_BYTES = 64;
  localparam int LINE_BITS = 512;
  localparam int BEAT_BITS = 256;

  // Link sequence and credits
  localparam int SEQ_W = 12;
  localparam int CPL_CREDITS = 8;
  localparam int RETRY_QUEUE = 8;

  // Stream descriptors
  localparam int STREAM_W = 4;
  localparam int ADDR_W = 64;
  localparam int LINE_ADDR_W = 58;
  localparam int LEN_W = 32;
  localparam int FUNC_W = 8;
  localparam int TIMEOUT_W = 16;

  // Scan
  localparam int CORE_CHAINS = 16;
  localparam int STRIP_CHAINS = 3;

  // Ack word
  localparam logic [1:0] ACK_KIND_ACK = 2'd1;
  localparam logic [1:0] ACK_KIND_NAK = 2'd2;

  // CRC-32C, reflected
  localparam logic [31:0] CRC32C_POLY_REFLECTED = 32'h82F63B78;
  localparam logic [31:0] CRC32C_INIT = 32'hFFFFFFFF;

  // Retry metadata word
  localparam int META_CRC_LSB = 0;
  localparam int META_CHUNK_END = 32;
  localparam int META_START_LSB = 33;
  localparam int META_END_LSB = 39;
  localparam int META_FIRST = 45;
  localparam int META_LAST = 46;
  localparam int META_LOW_LSB = 47;
  localparam int META_STREAM_LSB = 55;

endpackage
