package rsl_tb_pkg;

  import rsl_pkg::*;

  // traffic profiles of a link adapter
  localparam int PROFILE_SEQUENTIAL = 0;
  localparam int PROFILE_RANDOM = 1;
  localparam int PROFILE_SCATTER = 2;
  localparam int PROFILE_LINES = 3;

  // ready patterns of banks and the notification sink
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_STALLS = 2;

  // adapter status items
  localparam int LINK_RX_CYCLES = 0;
  localparam int LINK_ACCEPTED = 1;
  localparam int LINK_CREDITS = 2;
  localparam int LINK_IDLE = 3;
  localparam int LINK_READY = 4;
  localparam int LINK_SWITCHING = 5;
  localparam int LINK_RATE = 6;
  localparam int LINK_CUT = 7;
  localparam int LINK_SWITCHES = 8;
  localparam int LINK_SWITCH_PS = 9;
  localparam int LINK_NO_CREDIT = 10;
  localparam int LINK_NO_STORE = 11;

  // flits that can sit between a port's pins and its line buffer, whose pieces a receive reset may discard
  localparam int UNFORMED_FLITS = 96;

  // bound on the delay from the acknowledgment that reaches a target to ntf_valid, and the cycles around its
  // sample in which other traffic counts as contention
  localparam int NOTIFY_CYCLES = 5;
  localparam int CONTENTION_BEFORE = 4;
  localparam int CONTENTION_AFTER = 6;

  // reasons for leaving a latency unjudged
  localparam int CONTENTION_REASONS = 5;
  localparam int CONTENTION_BANK = 0;
  localparam int CONTENTION_WAITING = 1;
  localparam int CONTENTION_SINK = 2;
  localparam int CONTENTION_ACCESS = 3;
  localparam int CONTENTION_WRITE = 4;

  typedef struct packed {
    logic        enable;
    logic [1:0]  profile;
    logic [7:0]  segment;
    logic [7:0]  segments;
    logic [27:0] region;
    logic [12:0] length;
    logic [6:0]  align;
    logic [7:0]  group_base;
    logic [8:0]  group_count;
    logic [7:0]  group_stride;
    logic        lane_lock;
    logic [2:0]  lane;
    logic        junk;
  } traffic_t;

  typedef struct packed {
    logic [1:0] mode;
    logic [6:0] percent;
    logic [7:0] stall_max;
    logic [7:0] ack_min;
    logic [7:0] ack_max;
    logic       hold;
  } bank_cfg_t;

  typedef struct packed {
    logic [1:0] mode;
    logic [6:0] percent;
    logic [7:0] stall_max;
  } sink_cfg_t;

  typedef struct {
    bit          stray;
    bit [7:0]    segment;
    bit [39:0]   offset;
    bit [12:0]   length;
    bit [7:0]    group;
    int unsigned tag;
  } store_t;

  typedef struct {
    bit [511:0]  data;
    bit [511:0]  mask;
    bit [63:0]   enables;
    bit [7:0]    group;
    bit          optional;
    longint      flit_number;
    longint      cycle;
  } piece_t;

  typedef struct {
    longint   id;
    bit [7:0] group;
    int       pieces;
  } line_write_t;

  typedef struct {
    longint     id;
    int         channel;
    bit [7:0]   group;
    bit [63:0]  enables;
    bit [511:0] data;
    bit         ambiguous;
  } last_write_t;

  typedef struct {
    bit [33:0] base;
    bit [27:0] size;
    bit        writable;
    bit        valid;
  } segment_t;

  typedef struct {
    bit [7:0] group;
    int       channel;
    longint   start;
    bit [CONTENTION_REASONS-1:0] contention;
    bit       done;
    bit       late;
  } watch_t;

  typedef struct {
    longint   sampled;
    bit [7:0] group;
    bit       joined;
  } counted_ack_t;

  typedef struct {
    longint    cycle;
    bit [21:0] value;
  } sample_t;

  // register map
  function automatic bit [31:0] seg_lo_address(int port, int segment);
    return 32'h800 * port + 8 * segment;
  endfunction

  function automatic bit [31:0] seg_hi_address(int port, int segment);
    return 32'h800 * port + 8 * segment + 4;
  endfunction

  function automatic bit [31:0] count_address(int group);
    return 32'h2000 + 8 * group;
  endfunction

  function automatic bit [31:0] target_address(int group);
    return 32'h2004 + 8 * group;
  endfunction

  function automatic bit [31:0] drop_address(int port);
    return 32'h3000 + 4 * port;
  endfunction

  function automatic bit [31:0] seg_hi_word(segment_t entry);
    return {entry.valid, entry.writable, entry.size, entry.base[33:32]};
  endfunction

  // random numbers
  function automatic bit [63:0] next_state(bit [63:0] state);
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state;
  endfunction

  function automatic bit [63:0] seed_state(int unsigned seed, int unsigned stream);
    bit [63:0] state;
    state = {seed ^ 32'h6a09e667, stream * 32'h9e3779b9 + 32'hbb67ae85};
    if (state == 0) begin
      state = 64'h1;
    end
    for (int i = 0; i < 8; i++) begin
      state = next_state(state);
    end
    return state;
  endfunction

  function automatic bit [31:0] mix(bit [31:0] x);
    x ^= x >> 16;
    x *= 32'h7feb352d;
    x ^= x >> 15;
    x *= 32'h846ca68b;
    x ^= x >> 16;
    return x;
  endfunction

  // flit contents
  function automatic bit [511:0] payload_flit(int unsigned tag, int unsigned index);
    bit [511:0] flit;
    bit [31:0] start;
    start = mix(tag * 32'h9e3779b9 + index);
    for (int w = 0; w < 16; w++) begin
      flit[32*w +: 32] = mix(start + w);
    end
    return flit;
  endfunction

  function automatic bit [511:0] head_flit(store_t store);
    bit [511:0] flit;
    flit = payload_flit(store.tag ^ 32'h5bd1e995, 32'hffff);
    flit[HEAD_SEGMENT_LSB +: SEGMENT_BITS] = store.segment;
    flit[HEAD_OFFSET_LSB +: OFFSET_BITS] = store.offset;
    flit[HEAD_LENGTH_LSB +: LENGTH_BITS] = store.length;
    flit[HEAD_GROUP_LSB +: GROUP_BITS] = store.group;
    return flit;
  endfunction

  function automatic int payload_flits(int length);
    return (length + 63) / 64;
  endfunction

  function automatic int pieces_of(bit [39:0] offset, int length);
    bit [40:0] last;
    last = {1'b0, offset} + 41'(length) - 41'd1;
    return int'(last[40:6]) - int'(offset[39:6]) + 1;
  endfunction

  function automatic bit [511:0] byte_mask(bit [63:0] enables);
    bit [511:0] mask;
    for (int k = 0; k < 64; k++) begin
      mask[8*k +: 8] = {8{enables[k]}};
    end
    return mask;
  endfunction

  function automatic bit [63:0] low_bytes(int count);
    if (count >= 64) begin
      return '1;
    end
    return (64'd1 << count) - 64'd1;
  endfunction

endpackage
