module tb_parse;
  import rsl_pkg::*;

  localparam int FLUSH_CYCLES = 20;
  localparam int TAIL_BOUND = 8;
  localparam longint unsigned SIZE_MAX = (64'd1 << SIZE_BITS) - 1;

  typedef struct {
    logic                      head;
    logic [FLIT_BITS-1:0]      data;
    int                        store;
  } beat_t;

  typedef struct {
    logic [LINE_ADDR_BITS-1:0] line;
    logic [GROUP_BITS-1:0]     group;
    logic [FLIT_BITS-1:0]      data;
    logic [LINE_BYTES-1:0]     be;
    bit                        optional;
    int                        store;
    int unsigned               edge_seen;
  } piece_t;

  // clock, reset and root gate
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic flush = 1'b0;
  logic gate_enable = 1'b0;
  logic force_clock = 1'b0;
  logic gclk;

  always #5 clk = !clk;

  rsl_clkgate u_root (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (1'b0),
    .gated_clk   (gclk)
  );

  // units under test
  logic                      ing_valid = 1'b0;
  logic                      ing_head = 1'b0;
  logic [FLIT_BITS-1:0]      ing_data = '0;
  logic                      ing_ready;
  logic                      prs_valid;
  logic                      prs_ready;
  logic                      prs_head;
  logic [LINE_ADDR_BITS-1:0] prs_line;
  logic [5:0]                prs_offset;
  logic [LENGTH_BITS-1:0]    prs_length;
  logic [GROUP_BITS-1:0]     prs_group;
  logic [FLIT_BITS-1:0]      prs_data;
  logic                      drop;
  logic                      tbl_req;
  logic                      tbl_write;
  logic [SEGMENT_BITS-1:0]   tbl_index;
  logic [63:0]               tbl_wdata;
  logic                      tbl_done;
  logic [63:0]               tbl_rdata;
  logic                      tbl_clearing;
  logic                      rot_valid;
  logic                      rot_ready = 1'b0;
  logic [LINE_ADDR_BITS-1:0] rot_line;
  logic [GROUP_BITS-1:0]     rot_group;
  logic [FLIT_BITS-1:0]      rot_data;
  logic [LINE_BYTES-1:0]     rot_be;
  logic                      cfg_valid = 1'b0;
  logic                      cfg_write = 1'b0;
  logic                      cfg_drop = 1'b0;
  logic [SEGMENT_BITS-1:0]   cfg_index = '0;
  logic [63:0]               cfg_wdata = '0;
  logic                      cfg_done;
  logic [63:0]               cfg_rdata;
  logic                      parse_busy;
  logic                      rotate_busy;
  logic                      cfg_busy;

  rsl_port_cfg u_cfg (
    .clk_free  (clk),
    .clk       (gclk),
    .rst_n     (rst_n),
    .cfg_valid (cfg_valid),
    .cfg_write (cfg_write),
    .cfg_drop  (cfg_drop),
    .cfg_index (cfg_index),
    .cfg_wdata (cfg_wdata),
    .cfg_done  (cfg_done),
    .cfg_rdata (cfg_rdata),
    .tbl_req   (tbl_req),
    .tbl_write (tbl_write),
    .tbl_index (tbl_index),
    .tbl_wdata (tbl_wdata),
    .tbl_done  (tbl_done),
    .tbl_rdata (tbl_rdata),
    .drop      (drop),
    .busy      (cfg_busy)
  );

  rsl_parse u_parse (
    .clk          (gclk),
    .rst_n        (rst_n),
    .flush        (flush),
    .scan_en      (1'b0),
    .ing_valid    (ing_valid),
    .ing_head     (ing_head),
    .ing_data     (ing_data),
    .ing_ready    (ing_ready),
    .prs_valid    (prs_valid),
    .prs_ready    (prs_ready),
    .prs_head     (prs_head),
    .prs_line     (prs_line),
    .prs_offset   (prs_offset),
    .prs_length   (prs_length),
    .prs_group    (prs_group),
    .prs_data     (prs_data),
    .drop         (drop),
    .tbl_req      (tbl_req),
    .tbl_write    (tbl_write),
    .tbl_index    (tbl_index),
    .tbl_wdata    (tbl_wdata),
    .tbl_done     (tbl_done),
    .tbl_rdata    (tbl_rdata),
    .tbl_clearing (tbl_clearing),
    .busy         (parse_busy)
  );

  rsl_rotate u_rotate (
    .clk        (gclk),
    .rst_n      (rst_n),
    .flush      (flush),
    .scan_en    (1'b0),
    .prs_valid  (prs_valid),
    .prs_ready  (prs_ready),
    .prs_head   (prs_head),
    .prs_line   (prs_line),
    .prs_offset (prs_offset),
    .prs_length (prs_length),
    .prs_group  (prs_group),
    .prs_data   (prs_data),
    .rot_valid  (rot_valid),
    .rot_ready  (rot_ready),
    .rot_line   (rot_line),
    .rot_group  (rot_group),
    .rot_data   (rot_data),
    .rot_be     (rot_be),
    .busy       (rotate_busy)
  );

  // testbench state
  int unsigned   edge_count = 0;
  int            errors = 0;
  beat_t         ingress[$];
  piece_t        expected[$];
  piece_t        observed[$];
  logic [63:0]   table_model [256];
  logic [7:0]    store_bytes [8192];
  int            stores_sent = 0;
  int            expected_drops = 0;
  int            drops_seen = 0;
  int            pieces_seen = 0;
  bit            collect_only = 1'b0;
  int            gap_percent = 0;
  int            ready_percent = 100;
  int            ready_burst = 1;
  int            ready_run = 0;
  bit            ready_state = 1'b1;
  int unsigned   taken = 0;
  int unsigned   last_take_edge = 0;
  int unsigned   head_edge = 0;
  int            flush_after = -1;
  int            flush_left = 0;
  int            flush_delay = 0;
  int            flush_wait = 0;
  bit            flush_armed = 1'b0;
  longint        flush_edge = -1;
  bit            late_piece = 1'b0;
  int            late_pieces = 0;
  bit            cfg_pending = 1'b0;
  int            cfg_completed = 0;
  logic [63:0]   cfg_result;
  bit            tbl_req_seen = 1'b0;
  int unsigned   req_edge = 0;
  int unsigned   done_edge = 0;
  bit            held_valid = 1'b0;
  piece_t        held;

  function automatic logic [FLIT_BITS-1:0] random_flit();
    logic [FLIT_BITS-1:0] value;
    for (int word = 0; word < FLIT_BITS / 32; word++) begin
      value[32*word +: 32] = $urandom();
    end
    return value;
  endfunction

  function automatic logic [63:0] random_long();
    return {$urandom(), $urandom()};
  endfunction

  // reference: the segment check and the landing of every byte
  function automatic bit store_passes(logic [63:0] entry, logic [OFFSET_BITS-1:0] offset, int length);
    longint unsigned reach;
    reach = longint'(offset) + longint'(length);
    return entry[63] && entry[62] && (offset[OFFSET_BITS-1:SIZE_BITS] == '0) && (length >= 1) && (length <= 4096) && (reach <= longint'(entry[61:34]));
  endfunction

  function automatic void expect_pieces(logic [63:0] entry, logic [OFFSET_BITS-1:0] offset, int length, logic [GROUP_BITS-1:0] group, bit optional);
    int position;
    int pieces;
    int index;
    piece_t piece;
    position = int'(offset[5:0]);
    pieces = ((position + length - 1) >> 6) + 1;
    for (int k = 0; k < pieces; k++) begin
      piece.line = entry[LINE_ADDR_BITS-1:0] + offset[OFFSET_BITS-1:6] + LINE_ADDR_BITS'(k);
      piece.group = group;
      piece.be = '0;
      piece.data = '0;
      piece.optional = optional;
      piece.store = stores_sent;
      piece.edge_seen = 0;
      for (int p = 0; p < LINE_BYTES; p++) begin
        index = 64 * k + p - position;
        if ((index >= 0) && (index < length)) begin
          piece.be[p] = 1'b1;
          piece.data[8*p +: 8] = store_bytes[index];
        end
      end
      expected.push_back(piece);
    end
  endfunction

  // a store as the link sends it, with junk after the last byte of the last payload flit
  function automatic void send_store(logic [7:0] segment, logic [OFFSET_BITS-1:0] offset, int length, logic [GROUP_BITS-1:0] group, bit optional);
    beat_t beat;
    int flits;
    flits = (length + 63) / 64;
    for (int i = 0; i < length; i++) begin
      store_bytes[i] = 8'($urandom());
    end
    beat.head = 1'b1;
    beat.store = stores_sent;
    beat.data = random_flit();
    beat.data[HEAD_SEGMENT_LSB +: SEGMENT_BITS] = segment;
    beat.data[HEAD_OFFSET_LSB +: OFFSET_BITS] = offset;
    beat.data[HEAD_LENGTH_LSB +: LENGTH_BITS] = LENGTH_BITS'(length);
    beat.data[HEAD_GROUP_LSB +: GROUP_BITS] = group;
    ingress.push_back(beat);
    for (int j = 0; j < flits; j++) begin
      beat.head = 1'b0;
      beat.data = random_flit();
      for (int m = 0; m < 64; m++) begin
        if (64 * j + m < length) begin
          beat.data[8*m +: 8] = store_bytes[64*j + m];
        end
      end
      ingress.push_back(beat);
    end
    if (store_passes(table_model[segment], offset, length)) begin
      expect_pieces(table_model[segment], offset, length, group, optional);
    end else begin
      expected_drops++;
    end
    stores_sent++;
  endfunction

  function automatic void send_stray(int count);
    beat_t beat;
    for (int j = 0; j < count; j++) begin
      beat.head = 1'b0;
      beat.store = -1;
      beat.data = random_flit();
      ingress.push_back(beat);
    end
  endfunction

  function automatic bit piece_matches(piece_t want, piece_t got);
    logic [FLIT_BITS-1:0] mask;
    for (int p = 0; p < LINE_BYTES; p++) begin
      mask[8*p +: 8] = {8{want.be[p]}};
    end
    return (want.line == got.line) && (want.group == got.group) && (want.be == got.be) && (((want.data ^ got.data) & mask) == '0);
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("ERROR at edge %0d: %s", edge_count, message);
    if (errors >= 10) begin
      $fatal(1, "too many errors");
    end
  endfunction

  // a cut store may leave any leading part of its pieces, so optional pieces that do not match are
  // skipped up to the next store.
  function automatic void check_piece(piece_t got);
    int skipped_store;
    late_piece = 1'b0;
    while (expected.size() != 0 && expected[0].optional && !piece_matches(expected[0], got)) begin
      skipped_store = expected[0].store;
      while (expected.size() != 0 && expected[0].optional && expected[0].store == skipped_store) begin
        void'(expected.pop_front());
      end
    end
    if (expected.size() == 0) begin
      fail($sformatf("unexpected piece line %h group %h be %h", got.line, got.group, got.be));
    end else if (!piece_matches(expected[0], got)) begin
      fail($sformatf("piece of store %0d: line %h group %h be %h, expected line %h group %h be %h", expected[0].store, got.line, got.group, got.be, expected[0].line, expected[0].group, expected[0].be));
      void'(expected.pop_front());
    end else begin
      late_piece = expected[0].optional && flush_edge >= 0 && got.edge_seen > flush_edge;
      void'(expected.pop_front());
    end
  endfunction

  // drivers and monitors
  // the root gate passes an edge exactly when its enable was set at the edge before, so every handshake
  // below is counted only on edges that reach the units.
  always @(posedge clk) begin
    bit fired;
    piece_t got;
    beat_t beat;
    fired = gate_enable;
    edge_count <= edge_count + 1;

    gate_enable <= !rst_n || force_clock || flush || parse_busy || rotate_busy || cfg_busy || cfg_valid || ing_valid || (ingress.size() != 0);

    // output checks
    if (held_valid) begin
      if (!rot_valid || rot_line != held.line || rot_group != held.group || rot_be != held.be || rot_data != held.data) begin
        fail("piece changed while it waited for ready");
      end
    end
    if (fired && rst_n) begin
      got.line = rot_line;
      got.group = rot_group;
      got.data = rot_data;
      got.be = rot_be;
      got.optional = 1'b0;
      got.store = -1;
      got.edge_seen = edge_count;
      held_valid = rot_valid && !rot_ready;
      held = got;
      if (rot_valid && rot_ready) begin
        pieces_seen++;
        if (collect_only) begin
          observed.push_back(got);
        end else begin
          check_piece(got);
          late_pieces += late_piece ? 1 : 0;
        end
      end
      if (drop) begin
        drops_seen++;
      end
      if (tbl_clearing && ing_ready) begin
        fail("ingress read while the table is cleared");
      end
      if (tbl_req && !tbl_req_seen) begin
        req_edge = edge_count;
      end
      tbl_req_seen = tbl_req;
      if (tbl_done) begin
        done_edge = edge_count;
      end
    end

    // ingress buffer
    if (fired && rst_n) begin
      if (ing_valid && ing_ready) begin
        taken++;
        last_take_edge = edge_count;
        if (ing_head) begin
          head_edge = edge_count;
        end
      end
      if (flush_after >= 0 && taken == flush_after) begin
        ingress.delete();
        ing_valid <= 1'b0;
        flush_after = -1;
        flush_wait = flush_delay;
        flush_armed = 1'b1;
      end else if (!ing_valid || ing_ready) begin
        if (ingress.size() != 0 && $urandom_range(99) >= gap_percent) begin
          beat = ingress.pop_front();
          ing_valid <= 1'b1;
          ing_head <= beat.head;
          ing_data <= beat.data;
        end else begin
          ing_valid <= 1'b0;
        end
      end
    end
    if (flush_armed) begin
      if (flush_wait == 0) begin
        flush <= 1'b1;
        flush_left = FLUSH_CYCLES;
        flush_edge = edge_count;
        flush_armed = 1'b0;
      end else begin
        flush_wait--;
      end
    end
    if (flush_left > 0) begin
      flush_left--;
      if (flush_left == 0) begin
        flush <= 1'b0;
      end
    end

    // back pressure
    if (ready_run <= 0) begin
      ready_state = $urandom_range(99) < ready_percent;
      ready_run = $urandom_range(ready_burst, 1);
    end
    ready_run--;
    rot_ready <= ready_state;

    // configuration port
    cfg_valid <= 1'b0;
    if (cfg_done) begin
      if (!cfg_pending) begin
        fail("cfg_done without an access");
      end
      cfg_pending = 1'b0;
      cfg_result = cfg_rdata;
      cfg_completed++;
    end
  end

  // sequencing, always at the falling edge
  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic cfg_access(bit write, bit drop_select, logic [7:0] index, logic [63:0] wdata, output logic [63:0] rdata);
    int target;
    int limit;
    @(negedge clk);
    target = cfg_completed + 1;
    cfg_valid = 1'b1;
    cfg_write = write;
    cfg_drop = drop_select;
    cfg_index = index;
    cfg_wdata = wdata;
    cfg_pending = 1'b1;
    limit = 0;
    while (cfg_completed < target) begin
      @(negedge clk);
      limit++;
      if (limit > 100) begin
        $fatal(1, "configuration access never completed");
      end
    end
    rdata = cfg_result;
  endtask

  task automatic table_write(logic [7:0] index, logic [63:0] entry);
    logic [63:0] unused;
    cfg_access(1'b1, 1'b0, index, entry, unused);
    table_model[index] = entry;
  endtask

  task automatic table_check(logic [7:0] index);
    logic [63:0] value;
    cfg_access(1'b0, 1'b0, index, random_long(), value);
    if (value !== table_model[index]) begin
      fail($sformatf("segment %0d reads %h, expected %h", index, value, table_model[index]));
    end
  endtask

  task automatic drop_check(logic [31:0] want);
    logic [63:0] value;
    cfg_access(1'b0, 1'b1, 8'($urandom()), random_long(), value);
    if (value !== {32'b0, want}) begin
      fail($sformatf("drop counter reads %h, expected %h", value, want));
    end
  endtask

  task automatic drop_clear();
    logic [63:0] unused;
    cfg_access(1'b1, 1'b1, 8'($urandom()), random_long(), unused);
  endtask

  task automatic reset_units();
    int limit;
    @(negedge clk);
    rst_n = 1'b0;
    cycles(8);
    if ($isunknown({ing_ready, prs_valid, prs_ready, drop, tbl_req, tbl_done, tbl_clearing, rot_valid, cfg_done, parse_busy, rotate_busy, cfg_busy})) begin
      fail("control output unknown in reset");
    end
    rst_n = 1'b1;
    limit = 0;
    while (tbl_clearing) begin
      @(negedge clk);
      limit++;
    end
    if (limit > 260) begin
      fail($sformatf("table clearing took %0d cycles", limit));
    end
    for (int s = 0; s < 256; s++) begin
      table_model[s] = '0;
    end
  endtask

  task automatic throttle();
    while (ingress.size() > 256) begin
      @(negedge clk);
    end
  endtask

  task automatic wait_idle();
    int quiet;
    int limit;
    quiet = 0;
    limit = 0;
    while (quiet < 40) begin
      @(negedge clk);
      limit++;
      if (ingress.size() == 0 && !ing_valid && !parse_busy && !rotate_busy && !cfg_busy && !flush) begin
        quiet++;
      end else begin
        quiet = 0;
      end
      if (limit > 200000) begin
        $fatal(1, "units never went idle");
      end
    end
  endtask

  function automatic logic [63:0] segment_entry(logic [LINE_ADDR_BITS-1:0] base, longint unsigned size, bit write, bit valid);
    return {valid, write, SIZE_BITS'(size), base};
  endfunction

  function automatic logic [OFFSET_BITS-1:0] random_offset(longint unsigned size, int length, int position);
    longint unsigned lines;
    lines = (size - longint'(length) - 64) >> 6;
    return OFFSET_BITS'(((longint'($urandom()) % lines) << 6) + longint'(position));
  endfunction

  // tests
  task automatic test_random();
    int lengths [$];
    int segment;
    for (int s = 0; s < 8; s++) begin
      table_write(8'(s), segment_entry(LINE_ADDR_BITS'(random_long()), SIZE_MAX, 1'b1, 1'b1));
    end
    // base at the top of the line space, so line addresses wrap
    table_write(8'd7, segment_entry('1 - LINE_ADDR_BITS'(2), SIZE_MAX, 1'b1, 1'b1));
    gap_percent = 20;
    ready_percent = 80;
    for (int length = 1; length <= 4096; length++) begin
      segment = $urandom_range(7);
      send_store(8'(segment), random_offset(SIZE_MAX, length, $urandom_range(63)), length, 8'($urandom()), 1'b0);
      throttle();
    end
    for (int position = 0; position < 64; position++) begin
      lengths = '{1, 2, 7, 8, 63, 64, 65, 127, 128, 129, 4095, 4096};
      lengths.push_back(64 - position);
      lengths.push_back(65 - position);
      lengths.push_back(128 - position);
      lengths.push_back(129 - position);
      if (position < 63) begin
        lengths.push_back(63 - position);
      end
      lengths.push_back($urandom_range(4096, 1));
      foreach (lengths[i]) begin
        segment = $urandom_range(7);
        send_store(8'(segment), random_offset(SIZE_MAX, lengths[i], position), lengths[i], 8'($urandom()), 1'b0);
        throttle();
      end
    end
    wait_idle();
    drop_check(0);
  endtask

  task automatic test_misses();
    longint unsigned top;
    int length;
    int segment;
    int kind;
    logic [OFFSET_BITS-1:0] offset;
    top = 64'd1 << SIZE_BITS;
    table_write(8'd0, segment_entry(LINE_ADDR_BITS'(random_long()), SIZE_MAX, 1'b1, 1'b1));
    table_write(8'd1, segment_entry(LINE_ADDR_BITS'(random_long()), SIZE_MAX, 1'b1, 1'b0));
    table_write(8'd2, segment_entry(LINE_ADDR_BITS'(random_long()), SIZE_MAX, 1'b0, 1'b1));
    table_write(8'd3, segment_entry(LINE_ADDR_BITS'(random_long()), 1000, 1'b1, 1'b1));
    table_write(8'd4, segment_entry(LINE_ADDR_BITS'(random_long()), SIZE_MAX, 1'b1, 1'b1));
    gap_percent = 10;
    ready_percent = 70;

    // invalid, read only, bounds
    send_store(8'd1, 40'h40, 100, 8'd1, 1'b0);
    send_store(8'd0, 40'h40, 100, 8'd2, 1'b0);
    send_store(8'd2, 40'h40, 100, 8'd3, 1'b0);
    send_store(8'd3, 40'd900, 100, 8'd4, 1'b0);
    send_store(8'd3, 40'd901, 100, 8'd5, 1'b0);
    send_store(8'd3, 40'd0, 1000, 8'd6, 1'b0);
    send_store(8'd3, 40'd1, 1000, 8'd7, 1'b0);
    send_store(8'd3, 40'd999, 1, 8'd8, 1'b0);
    send_store(8'd3, 40'd1000, 1, 8'd9, 1'b0);
    send_store(8'd5, 40'd0, 64, 8'd10, 1'b0);

    // offsets at and beyond the top of a segment, the wrap case first
    send_store(8'd4, 40'hFF_FFFF_FFF0, 32, 8'd11, 1'b0);
    send_store(8'd0, 40'h80, 64, 8'd12, 1'b0);
    send_store(8'd4, OFFSET_BITS'(top - 16), 32, 8'd13, 1'b0);
    send_store(8'd4, OFFSET_BITS'(top - 32), 32, 8'd14, 1'b0);
    send_store(8'd4, OFFSET_BITS'(top - 33), 32, 8'd15, 1'b0);
    send_store(8'd4, OFFSET_BITS'(top), 1, 8'd16, 1'b0);
    send_store(8'd4, 40'h80_0000_0000, 1, 8'd17, 1'b0);
    send_store(8'd4, 40'hFF_FFFF_FFC0, 64, 8'd18, 1'b0);

    // random mix near the limits
    for (int i = 0; i < 400; i++) begin
      segment = $urandom_range(5);
      length = $urandom_range(300, 1);
      kind = $urandom_range(3);
      if (kind == 0) begin
        offset = OFFSET_BITS'(random_long());
      end else if (kind == 1) begin
        offset = OFFSET_BITS'(top - 64'($urandom_range(400)));
      end else if (kind == 2) begin
        offset = OFFSET_BITS'($urandom_range(1100));
      end else begin
        offset = random_offset(SIZE_MAX, length, $urandom_range(63));
      end
      send_store(8'(segment), offset, length, 8'($urandom()), 1'b0);
      throttle();
    end
    wait_idle();
    drop_check(32'(expected_drops));
    if (drops_seen != expected_drops) begin
      fail($sformatf("%0d drop pulses, expected %0d", drops_seen, expected_drops));
    end

    // a write clears the counter, which then stops at its top
    drop_clear();
    drop_check(0);
    send_store(8'd1, 40'h40, 8, 8'd1, 1'b0);
    wait_idle();
    drop_check(1);
    u_cfg.drop_count = 32'hFFFF_FFFD;
    for (int i = 0; i < 5; i++) begin
      send_store(8'd2, 40'h40, 8, 8'd1, 1'b0);
    end
    wait_idle();
    drop_check(32'hFFFF_FFFF);
  endtask

  task automatic test_length();
    table_write(8'd0, segment_entry(LINE_ADDR_BITS'(random_long()), SIZE_MAX, 1'b1, 1'b1));
    table_write(8'd1, segment_entry(LINE_ADDR_BITS'(random_long()), SIZE_MAX, 1'b1, 1'b1));
    gap_percent = 10;
    ready_percent = 80;
    for (int round = 0; round < 4; round++) begin
      send_store(8'd0, random_offset(SIZE_MAX, 1, $urandom_range(63)), 0, 8'd1, 1'b0);
      send_store(8'd1, random_offset(SIZE_MAX, 200, $urandom_range(63)), 200, 8'd2, 1'b0);
      send_store(8'd0, random_offset(SIZE_MAX, 4097, $urandom_range(63)), 4097, 8'd3, 1'b0);
      send_store(8'd1, random_offset(SIZE_MAX, 70, $urandom_range(63)), 70, 8'd4, 1'b0);
      send_store(8'd0, random_offset(SIZE_MAX, 8191, $urandom_range(63)), 8191, 8'd5, 1'b0);
      send_store(8'd0, random_offset(SIZE_MAX, 0, $urandom_range(63)), 0, 8'd6, 1'b0);
      send_store(8'd1, random_offset(SIZE_MAX, 4096, $urandom_range(63)), 4096, 8'd7, 1'b0);
      send_store(8'd0, random_offset(SIZE_MAX, 5000, $urandom_range(63)), 5000, 8'd8, 1'b0);
      send_store(8'd5, random_offset(SIZE_MAX, 4096, $urandom_range(63)), 4096, 8'd9, 1'b0);
      send_store(8'd1, random_offset(SIZE_MAX, 1, $urandom_range(63)), 1, 8'd10, 1'b0);
      send_stray(3);
      send_store(8'd1, random_offset(SIZE_MAX, 129, $urandom_range(63)), 129, 8'd11, 1'b0);
      throttle();
    end
    wait_idle();
    drop_check(32'(expected_drops));
  endtask

  // DR-2, the last piece of an unaligned store leaves while the link is idle
  task automatic test_tail();
    int first_piece;
    int count;
    logic [LINE_ADDR_BITS-1:0] base;
    base = LINE_ADDR_BITS'(random_long());
    table_write(8'd9, segment_entry(base, SIZE_MAX, 1'b1, 1'b1));
    gap_percent = 0;
    ready_percent = 100;
    wait_idle();

    // offset 0x20, length 100: three pieces
    first_piece = pieces_seen;
    send_store(8'd9, 40'h20, 100, 8'd33, 1'b0);
    wait_idle();
    count = pieces_seen - first_piece;
    if (count != 3) begin
      fail($sformatf("%0d pieces for offset 0x20 length 100", count));
    end
    if (gate_enable) begin
      fail("root gate still open after the store");
    end

    // every position with a tail, each store followed by an idle link
    collect_only = 1'b1;
    for (int position = 1; position < 64; position++) begin
      for (int extra = 0; extra < 3; extra++) begin
        int length;
        int pieces;
        length = 64 * extra + 64 - position + $urandom_range(position, 1);
        pieces = ((position + length - 1) >> 6) + 1;
        observed.delete();
        ready_percent = (extra == 2) ? 50 : 100;
        ready_burst = (extra == 2) ? 6 : 1;
        send_store(8'd9, random_offset(SIZE_MAX, length, position), length, 8'($urandom()), 1'b0);
        wait_idle();
        if (observed.size() != pieces) begin
          fail($sformatf("position %0d length %0d: %0d pieces, expected %0d", position, length, observed.size(), pieces));
        end else begin
          for (int k = 0; k < pieces; k++) begin
            if (!piece_matches(expected[0], observed[k])) begin
              fail($sformatf("position %0d length %0d: piece %0d wrong", position, length, k));
            end
            void'(expected.pop_front());
          end
          if (ready_percent == 100 && observed[pieces-1].edge_seen > last_take_edge + TAIL_BOUND) begin
            fail($sformatf("tail left %0d cycles after the last flit", observed[pieces-1].edge_seen - last_take_edge));
          end
        end
        if (gate_enable) begin
          fail("root gate still open after the store");
        end
      end
    end
    collect_only = 1'b0;
  endtask

  // a table write meeting a lookup of the same segment, where the lookup goes first and the write takes
  // the next cycle with the ingress held off
  task automatic test_table();
    int meets;
    int befores;
    int afters;
    logic [LINE_ADDR_BITS-1:0] base;
    logic [63:0] good;
    logic [63:0] bad;
    int drops_before;
    int pieces_before;
    bit want_pass;

    // write and read back
    for (int i = 0; i < 32; i++) begin
      table_write(8'($urandom()), random_long());
    end
    for (int s = 0; s < 256; s++) begin
      table_check(8'(s));
    end

    // reset clears every entry
    reset_units();
    for (int s = 0; s < 256; s++) begin
      table_check(8'(s));
    end

    // sweep a head against a write to its segment
    base = LINE_ADDR_BITS'(random_long());
    good = segment_entry(base, SIZE_MAX, 1'b1, 1'b1);
    bad = segment_entry(base, SIZE_MAX, 1'b1, 1'b0);
    force_clock = 1'b1;
    meets = 0;
    befores = 0;
    afters = 0;
    collect_only = 1'b1;
    for (int round = 0; round < 4; round++) begin
      for (int delay = 0; delay < 8; delay++) begin
        logic [63:0] old_entry;
        logic [63:0] new_entry;
        old_entry = (round % 2 == 0) ? good : bad;
        new_entry = (round % 2 == 0) ? bad : good;
        table_write(8'd5, old_entry);
        wait_idle();
        drops_before = drops_seen;
        pieces_before = pieces_seen;
        observed.delete();
        @(negedge clk);
        cfg_valid = 1'b1;
        cfg_write = 1'b1;
        cfg_drop = 1'b0;
        cfg_index = 8'd5;
        cfg_wdata = new_entry;
        cfg_pending = 1'b1;
        cycles(delay);
        send_store(8'd5, 40'h1000, 8, 8'd5, 1'b0);
        wait_idle();
        table_model[5] = new_entry;
        if (head_edge <= req_edge) begin
          want_pass = store_passes(old_entry, 40'h1000, 8);
          befores += (head_edge < req_edge) ? 1 : 0;
          meets += (head_edge == req_edge) ? 1 : 0;
        end else if (head_edge == req_edge + 1) begin
          fail("lookup in the cycle of the table access");
          want_pass = 1'b0;
        end else begin
          want_pass = store_passes(new_entry, 40'h1000, 8);
          afters++;
        end
        if (done_edge != req_edge + 2) begin
          fail($sformatf("table access done %0d cycles after the request", done_edge - req_edge));
        end
        if ((pieces_seen - pieces_before) != (want_pass ? 1 : 0) || (drops_seen - drops_before) != (want_pass ? 0 : 1)) begin
          fail($sformatf("delay %0d: head at %0d, request at %0d, %0d pieces and %0d drops", delay, head_edge, req_edge, pieces_seen - pieces_before, drops_seen - drops_before));
        end
        if (want_pass && observed.size() == 1 && observed[0].line != base + LINE_ADDR_BITS'(40'h1000 >> 6)) begin
          fail("piece at the wrong line");
        end
        expected.delete();
      end
    end
    collect_only = 1'b0;
    force_clock = 1'b0;
    if (meets == 0 || befores == 0 || afters == 0) begin
      fail($sformatf("sweep covered %0d before, %0d meeting, %0d after", befores, meets, afters));
    end
    table_check(8'd5);
  endtask

  // every cut point of a store, then flushes that come later while its last pieces are inside
  task automatic test_flush();
    int flits;
    int position;
    int cut;
    for (int s = 0; s < 4; s++) begin
      table_write(8'(s), segment_entry(LINE_ADDR_BITS'(random_long()), SIZE_MAX, 1'b1, 1'b1));
    end
    gap_percent = 10;
    ready_percent = 70;
    for (int step = 1; step <= 30; step++) begin
      cut = (step < 17) ? step : 17;
      flush_delay = (step < 17) ? 0 : step - 17;
      for (int round = 0; round < 3; round++) begin
        wait_idle();
        late_pieces = 0;
        flush_edge = -1;
        position = (round == 0) ? 0 : $urandom_range(63, 1);
        send_store(8'd0, random_offset(SIZE_MAX, 200, $urandom_range(63)), 200, 8'd1, 1'b1);
        flits = 1 + ((200 + 63) / 64);
        flush_after = int'(taken) + flits + cut;
        send_store(8'd1, random_offset(SIZE_MAX, 1000, position), 1000, 8'd2, 1'b1);
        while (flush_after >= 0 || flush_armed || flush) begin
          @(negedge clk);
        end
        send_stray(2);
        send_store(8'd2, random_offset(SIZE_MAX, 130, $urandom_range(63)), 130, 8'd3, 1'b0);
        send_store(8'd3, random_offset(SIZE_MAX, 64, 0), 64, 8'd4, 1'b0);
        wait_idle();
        // the piece in the output register at the flush may still leave, nothing after it
        if (late_pieces > 1) begin
          fail($sformatf("cut after %0d flits and %0d cycles: %0d pieces of the cut stores left after the flush", cut, flush_delay, late_pieces));
        end
      end
    end
    drop_check(0);
  endtask

  task automatic test_backpressure();
    int length;
    int stall_taken;
    for (int s = 0; s < 4; s++) begin
      table_write(8'(s), segment_entry(LINE_ADDR_BITS'(random_long()), SIZE_MAX, 1'b1, 1'b1));
    end
    gap_percent = 5;
    ready_percent = 50;
    ready_burst = 60;
    for (int i = 0; i < 600; i++) begin
      length = (i % 10 == 0) ? $urandom_range(4096, 1) : $urandom_range(300, 1);
      send_store(8'($urandom_range(3)), random_offset(SIZE_MAX, length, $urandom_range(63)), length, 8'($urandom()), 1'b0);
      throttle();
    end
    wait_idle();

    // a long stall fills the pipeline and then holds the ingress
    ready_percent = 0;
    ready_burst = 1;
    cycles(4);
    for (int i = 0; i < 20; i++) begin
      send_store(8'd0, random_offset(SIZE_MAX, 256, $urandom_range(63)), 256, 8'd1, 1'b0);
    end
    cycles(300);
    stall_taken = int'(taken);
    cycles(200);
    if (int'(taken) != stall_taken) begin
      fail("ingress read while the output was stalled");
    end
    ready_percent = 100;
    wait_idle();
    drop_check(0);
  endtask

  initial begin
    string name;
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if (!$value$plusargs("test=%s", name)) begin
      name = "random";
    end
    reset_units();
    case (name)
      "random": test_random();
      "misses": test_misses();
      "length": test_length();
      "tail": test_tail();
      "table": test_table();
      "flush": test_flush();
      "backpressure": test_backpressure();
      default: $fatal(1, "unknown test %s", name);
    endcase
    wait_idle();
    foreach (expected[i]) begin
      if (!expected[i].optional) begin
        fail($sformatf("piece of store %0d never left (line %h)", expected[i].store, expected[i].line));
        break;
      end
    end
    if (errors != 0) begin
      $fatal(1, "FAIL %s: %0d errors", name, errors);
    end
    $display("PASS %s: %0d stores, %0d pieces, %0d drops, %0d cycles", name, stores_sent, pieces_seen, drops_seen, edge_count);
    $finish;
  end

endmodule
