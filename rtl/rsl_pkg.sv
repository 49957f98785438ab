package rsl_pkg;

  // link and store format
  localparam int FLIT_BITS = 512;
  localparam int LINE_BYTES = 64;
  localparam int LINE_ADDR_BITS = 34;
  localparam int GROUP_BITS = 8;
  localparam int SEGMENT_BITS = 8;
  localparam int OFFSET_BITS = 40;
  localparam int LENGTH_BITS = 13;
  localparam int PIECE_BITS = 7;
  localparam int SIZE_BITS = 28;

  // head flit fields
  localparam int HEAD_SEGMENT_LSB = 0;
  localparam int HEAD_OFFSET_LSB = 8;
  localparam int HEAD_LENGTH_LSB = 48;
  localparam int HEAD_GROUP_LSB = 61;

  // ingress buffer
  localparam int INGRESS_DEPTH = 64;
  localparam int INGRESS_PTR_BITS = 7;

  // write channels and completion banks
  localparam int CHANNELS = 8;
  localparam int PORTS = 4;
  localparam int GROUPS = 256;
  localparam int COUNT_BITS = 22;
  localparam int OUTSTANDING_DEPTH = 32;

  // scan chains
  localparam int PORT_SCAN_CHAINS = 24;
  localparam int TOP_SCAN_CHAINS = 32;
  localparam int SCAN_CHAINS = TOP_SCAN_CHAINS + PORTS * PORT_SCAN_CHAINS;

endpackage
