package sxt_pkg;

  // array size
  localparam int ELEMENTS = 192;
  localparam int GROUP_SIZE = 16;
  localparam int GROUPS = ELEMENTS / GROUP_SIZE;
  localparam int UNITS = 4;
  localparam int TILES = 8;
  localparam int QUERY_BEATS = (ELEMENTS + 11) / 12;

  // residue codes
  localparam int CODE_BITS = 5;
  localparam logic [4:0] CODE_LAST_RESIDUE = 5'd23;
  localparam logic [4:0] CODE_DELIMITER = 5'd30;
  localparam logic [4:0] CODE_PAD = 5'd31;
  localparam int RESIDUES_PER_WORD = 12;

  // positions
  localparam int QPOS_BITS = 8;
  localparam int QLEN_BITS = 9;
  localparam int SLOT_BITS = 4;
  localparam int WORD_BITS = 27;
  localparam int DBPOS_BITS = 30;

  // scores
  localparam int SCORE_BITS = 5;
  localparam int SUM_BITS = 13;
  localparam int XDROP_BITS = 8;
  localparam int THRESHOLD_BITS = 12;

  // window
  localparam int WINDOW_WORDS = 128;
  localparam int WINDOW_ADDR_BITS = 7;

  // ingress tags
  localparam logic [3:0] TAG_RESIDUES = 4'h1;
  localparam logic [3:0] TAG_HEADER = 4'h8;
  localparam logic [3:0] TAG_BODY = 4'h9;

  // packet types
  localparam logic [3:0] PACKET_QUERY = 4'h1;
  localparam logic [3:0] PACKET_PROFILE = 4'h2;
  localparam logic [3:0] PACKET_THRESHOLDS = 4'h3;
  localparam logic [3:0] PACKET_PASS_START = 4'h4;
  localparam logic [3:0] PACKET_PASS_END = 4'h5;

  // broadcast kinds
  localparam logic [1:0] BCAST_RESIDUE = 2'd0;
  localparam logic [1:0] BCAST_MARKER = 2'd1;
  localparam logic [1:0] BCAST_PASS_START = 2'd2;

  // tile configuration kinds
  localparam logic [2:0] CFG_QUERY = 3'd0;
  localparam logic [2:0] CFG_PROFILE_LOW = 3'd1;
  localparam logic [2:0] CFG_PROFILE_HIGH = 3'd2;
  localparam logic [2:0] CFG_THRESHOLDS = 3'd3;
  localparam logic [2:0] CFG_QUERY_LENGTH = 3'd4;

  // egress record kinds
  localparam logic [1:0] RECORD_SEGMENT = 2'b01;
  localparam logic [1:0] RECORD_PASS_END = 2'b10;

  // flow control
  localparam int SKID_DEPTH = 16;
  localparam int SKID_HIGH_WATER = 8;
  localparam int FLAG_FIFO_DEPTH = 4;
  localparam int SEED_FIFO_DEPTH = 4;
  localparam int SEED_FIFO_HIGH_WATER = 3;
  localparam int GUARD_WORDS = 120;

endpackage
