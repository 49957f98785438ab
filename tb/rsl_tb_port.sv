module rsl_tb_port
  import rsl_pkg::*;
  import rsl_tb_pkg::*;
#(
  parameter int WCB_ENTRIES = 8
);

  localparam int WINDOW_CYCLES = 3000;
  localparam int WINDOW_LEAD = 400;
  localparam int SEGMENTS = 4;
  localparam int DRAIN_CYCLES = 5000;
  localparam int ERROR_LIMIT = 40;
  localparam real WATCHDOG_NS = 20000.0;

  typedef struct {
    bit [7:0]   segment;
    bit [39:0]  offset;
    bit [12:0]  length;
    bit [7:0]   group;
    bit [511:0] head;
    bit [511:0] payload [];
  } port_store_t;

  typedef struct {
    bit [63:0]  enables;
    bit [511:0] data;
    bit [7:0]   group;
    int         store;
  } expected_piece_t;

  // clocks and resets
  logic core_clk;
  logic core_rst_n;
  logic lnk_clk_full;
  logic lnk_clk_half;
  logic lnk_rst_n;
  logic scan_clk;

  // link
  logic         lnk_rate_half;
  logic         lnk_flit_valid;
  logic         lnk_flit_head;
  logic [511:0] lnk_flit_data;
  logic         lnk_credit;
  logic         lnk_credit_ready;
  logic         lnk_credit_half;

  // lines
  logic [2:0]                ln_slot;
  logic                      ln_req_valid;
  logic [2:0]                ln_req_bank;
  logic                      ln_valid;
  logic [LINE_ADDR_BITS-1:0] ln_addr;
  logic [GROUP_BITS-1:0]     ln_group;
  logic [FLIT_BITS-1:0]      ln_data;
  logic [LINE_BYTES-1:0]     ln_be;
  logic [PIECE_BITS-1:0]     ln_pieces;
  logic                      ln_grant;

  // configuration
  logic        cfg_valid;
  logic        cfg_write;
  logic        cfg_drop;
  logic [7:0]  cfg_index;
  logic [63:0] cfg_wdata;
  logic        cfg_done;
  logic [63:0] cfg_rdata;

  // scan
  logic                        scan_en;
  logic                        test_mode;
  logic [PORT_SCAN_CHAINS-1:0] scan_in;
  logic [PORT_SCAN_CHAINS-1:0] scan_out;

  // run settings
  string       mix;
  int unsigned seed;
  real         core_period;
  real         link_phase;
  int          slot_port;
  int unsigned line_span;
  int unsigned groups;
  bit [63:0]   random_state;
  segment_t    segments [SEGMENTS];
  realtime     core_release;
  int          errors;

  assign lnk_rate_half = 1'b0;
  assign scan_en = 1'b0;
  assign test_mode = 1'b0;
  assign scan_in = '0;

  initial begin
    errors = 0;
    core_rst_n = 0;
    lnk_rst_n = 0;
    if (!$value$plusargs("mix=%s", mix)) begin
      mix = "unaligned128";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 0.67797;
    end
    if (!$value$plusargs("line_span=%d", line_span)) begin
      line_span = 1 << 21;
    end
    if (!$value$plusargs("groups=%d", groups)) begin
      groups = 256;
    end
    random_state = seed_state(seed, 700);

    // link edges on odd picoseconds, so that no core edge meets one
    link_phase = 0.001 + 0.002 * real'(draw(400));
    slot_port = int'(draw(4));
  end

  function automatic bit [63:0] draw64();
    random_state = next_state(random_state);
    return random_state;
  endfunction

  function automatic int unsigned draw(int unsigned range);
    bit [63:0] value;
    value = draw64();
    return range == 0 ? 0 : int'(value[63:32] % range);
  endfunction

  function automatic bit [511:0] draw_flit();
    bit [511:0] flit;
    for (int w = 0; w < 8; w++) begin
      flit[64*w +: 64] = draw64();
    end
    return flit;
  endfunction

  function automatic void fail(string text);
    errors++;
    if (errors <= ERROR_LIMIT) begin
      $display("[%0.3f ns] ERROR %s", $realtime, text);
    end
  endfunction

  // clocks
  initial begin
    realtime origin;
    longint half;
    core_clk = 0;
    #0.211;

    // every edge is placed from the first, so that the mean period stays exact on the picosecond grid
    origin = $realtime;
    half = 0;
    forever begin
      core_clk = !core_clk;
      half++;
      #(origin + half * core_period / 2.0 - $realtime);
    end
  end

  initial begin
    lnk_clk_full = 0;
    lnk_clk_half = 0;
    #0.001;
    #(link_phase);
    forever begin
      lnk_clk_full = 1;
      lnk_clk_half = !lnk_clk_half;
      #0.4;
      lnk_clk_full = 0;
      #0.4;
    end
  end

  initial begin
    scan_clk = 0;
    #1.3;
    forever begin
      scan_clk = 1;
      #5.0;
      scan_clk = 0;
      #5.0;
    end
  end

  // design
  rsl_port #(
    .WCB_ENTRIES (WCB_ENTRIES)
  ) dut (
    .lnk_clk_full     (lnk_clk_full),
    .lnk_clk_half     (lnk_clk_half),
    .lnk_rst_n        (lnk_rst_n),
    .lnk_rate_half    (lnk_rate_half),
    .lnk_flit_valid   (lnk_flit_valid),
    .lnk_flit_head    (lnk_flit_head),
    .lnk_flit_data    (lnk_flit_data),
    .lnk_credit       (lnk_credit),
    .lnk_credit_ready (lnk_credit_ready),
    .lnk_credit_half  (lnk_credit_half),
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .ln_slot          (ln_slot),
    .ln_req_valid     (ln_req_valid),
    .ln_req_bank      (ln_req_bank),
    .ln_valid         (ln_valid),
    .ln_addr          (ln_addr),
    .ln_group         (ln_group),
    .ln_data          (ln_data),
    .ln_be            (ln_be),
    .ln_pieces        (ln_pieces),
    .ln_grant         (ln_grant),
    .cfg_valid        (cfg_valid),
    .cfg_write        (cfg_write),
    .cfg_drop         (cfg_drop),
    .cfg_index        (cfg_index),
    .cfg_wdata        (cfg_wdata),
    .cfg_done         (cfg_done),
    .cfg_rdata        (cfg_rdata),
    .scan_clk         (scan_clk),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // expected pieces of every line address in store order
  expected_piece_t pending [bit [LINE_ADDR_BITS-1:0]][$];
  longint pieces_expected;
  longint pieces_written;
  longint line_writes;
  longint merged_writes;
  int     stores_taken;

  initial begin
    pieces_expected = 0;
    pieces_written = 0;
    line_writes = 0;
    merged_writes = 0;
    stores_taken = 0;
  end

  function automatic void expect_store(port_store_t store);
    bit [40:0] first;
    bit [40:0] last;
    bit [40:0] position;
    bit [LINE_ADDR_BITS-1:0] line;
    expected_piece_t piece;
    int index;

    first = {1'b0, store.offset};
    last = first + 41'(store.length) - 41'd1;
    for (bit [40:0] number = first >> 6; number <= last >> 6; number++) begin
      piece.enables = '0;
      piece.data = '0;
      piece.group = store.group;
      piece.store = stores_taken;
      for (int k = 0; k < 64; k++) begin
        position = {number[34:0], 6'(k)};
        if (position >= first && position <= last) begin
          index = int'(position - first);
          piece.enables[k] = 1'b1;
          piece.data[8*k +: 8] = store.payload[index / 64][8 * (index % 64) +: 8];
        end
      end
      line = segments[store.segment[1:0]].base + LINE_ADDR_BITS'(number);
      pending[line].push_back(piece);
      pieces_expected++;
    end
    stores_taken++;
  endfunction

  // A line write carries the next pieces of its address in store order, all of its group, with the bytes of the
  // latest piece on top.
  function automatic void take_line(bit [LINE_ADDR_BITS-1:0] addr, bit [7:0] group, bit [511:0] data,
                                    bit [63:0] be, int pieces, bit [2:0] bank);
    expected_piece_t piece;
    bit [63:0] enables;
    bit [511:0] image;
    int held;

    line_writes++;
    merged_writes += pieces > 1 ? 1 : 0;
    if (addr[2:0] != bank) begin
      fail($sformatf("line 0x%09h requested for bank %0d", addr, bank));
    end
    if (pieces == 0) begin
      fail($sformatf("line 0x%09h written with 0 pieces", addr));
      return;
    end
    held = pending.exists(addr) ? pending[addr].size() : 0;
    if (held < pieces) begin
      fail($sformatf("line 0x%09h group %0d carries %0d pieces, %0d expected at that address", addr, group, pieces,
                     held));
    end

    enables = '0;
    image = '0;
    for (int k = 0; k < pieces && k < held; k++) begin
      piece = pending[addr].pop_front();
      if (piece.group != group) begin
        fail($sformatf("line 0x%09h group %0d carries a piece of store %0d in group %0d", addr, group, piece.store,
                       piece.group));
      end
      enables |= piece.enables;
      image = (image & ~byte_mask(piece.enables)) | (piece.data & byte_mask(piece.enables));
      pieces_written++;
    end
    if (held > 0 && pending[addr].size() == 0) begin
      pending.delete(addr);
    end

    if (be != enables) begin
      fail($sformatf("line 0x%09h byte enables %016h, expected %016h", addr, be, enables));
    end
    for (int k = 0; k < 64; k++) begin
      if (be[k] && enables[k] && data[8*k +: 8] != image[8*k +: 8]) begin
        fail($sformatf("line 0x%09h byte %0d is %02h, expected %02h", addr, k, data[8*k +: 8], image[8*k +: 8]));
        break;
      end
    end
  endfunction

  // top side of the partition: slot counter and a write channel that takes every line
  logic                      seen_request;
  logic [2:0]                seen_bank;
  logic                      seen_valid;
  logic [LINE_ADDR_BITS-1:0] seen_addr;
  logic [GROUP_BITS-1:0]     seen_group;
  logic [FLIT_BITS-1:0]      seen_data;
  logic [LINE_BYTES-1:0]     seen_be;
  logic [PIECE_BITS-1:0]     seen_pieces;
  logic                      seen_done;
  logic [63:0]               seen_rdata;
  bit                        held_request;
  bit [2:0]                  held_bank;
  bit                        seen_reset;
  longint                    core_cycles;
  longint                    last_request;

  initial begin
    ln_slot = 0;
    ln_grant = 0;
    held_request = 0;
    held_bank = 0;
    core_cycles = 0;
    last_request = 0;
    seen_done = 0;
    forever begin
      @(negedge core_clk);
      seen_request = ln_req_valid;
      seen_bank = ln_req_bank;
      seen_valid = ln_valid;
      seen_addr = ln_addr;
      seen_group = ln_group;
      seen_data = ln_data;
      seen_be = ln_be;
      seen_pieces = ln_pieces;
      seen_done = cfg_done;
      seen_rdata = cfg_rdata;
      seen_reset = !core_rst_n;

      @(posedge core_clk);
      #0.1;
      core_cycles++;
      if (seen_reset) begin
        ln_slot = 3'(2 * slot_port);
        ln_grant = 0;
        held_request = 0;
        continue;
      end
      ln_slot = ln_slot + 3'd1;

      // the request of cycle n is registered at its end, its line taken at the end of n+1 and the grant driven in n+2
      if (held_request) begin
        if (seen_valid !== 1'b1) begin
          fail($sformatf("no line in the cycle after a request for bank %0d", held_bank));
        end else begin
          take_line(seen_addr, seen_group, seen_data, seen_be, int'(seen_pieces), held_bank);
        end
      end else if (seen_valid !== 1'b0) begin
        fail("a line without a request in the cycle before");
      end
      ln_grant = held_request;
      if (seen_request === 1'b1) begin
        last_request = core_cycles;
      end else if (seen_request !== 1'b0) begin
        fail("ln_req_valid is unknown");
      end
      held_request = seen_request === 1'b1;
      held_bank = seen_bank;
    end
  end

  // configuration port
  task automatic cfg_access(bit write, bit drop, bit [7:0] index, bit [63:0] wdata, output bit [63:0] rdata);
    @(posedge core_clk);
    #0.1;
    cfg_valid = 1;
    cfg_write = write;
    cfg_drop = drop;
    cfg_index = index;
    cfg_wdata = wdata;
    @(posedge core_clk);
    #0.1;
    cfg_valid = 0;
    cfg_write = 0;
    cfg_drop = 0;
    cfg_index = 0;
    cfg_wdata = 0;
    for (int k = 0; k < 64; k++) begin
      @(posedge core_clk);
      if (seen_done) begin
        rdata = seen_rdata;
        return;
      end
    end
    fail($sformatf("configuration access to entry %0d (write %0d, drop %0d) never done", index, write, drop));
    rdata = '0;
  endtask

  function automatic bit [63:0] entry_word(segment_t entry);
    return {seg_hi_word(entry), entry.base[31:0]};
  endfunction

  // link adapter
  port_store_t current;
  bit          busy;
  int          next_flit;
  bit          sending;
  bit          sent;
  bit          ready_seen;
  int          credits;
  longint      rx_cycles;
  longint      accepted;
  longint      first_flit;
  longint      window_flits;
  longint      window_no_credit;
  longint      window_no_store;
  bit          window_over;

  initial begin
    lnk_flit_valid = 0;
    lnk_flit_head = 0;
    lnk_flit_data = '0;
    busy = 0;
    sending = 0;
    sent = 0;
    ready_seen = 0;
    credits = 0;
    rx_cycles = 0;
    accepted = 0;
    first_flit = -1;
    window_flits = 0;
    window_no_credit = 0;
    window_no_store = 0;
    window_over = 0;
    #0.002;
    forever begin
      @(posedge lnk_clk_full);
      #0.1;
      drive_flit();
      @(negedge lnk_clk_full);
      sample_cycle();
    end
  end

  function automatic port_store_t new_store();
    port_store_t store;
    bit [39:0] line;

    store.segment = 8'(draw(SEGMENTS));
    store.group = 8'(draw(groups));
    line = 40'(draw(line_span));
    case (mix)
      "unaligned128": begin
        store.length = 13'd128;
        store.offset = (line << 6) + 40'(1 + draw(63));
      end
      "lines": begin
        store.length = 13'd4096;
        store.offset = line << 6;
      end
      default: begin
        store.length = 13'd8;
        store.offset = (line << 6) + 40'(8 * draw(8));
      end
    endcase

    // unused head bits and the bytes after the store's end are random
    store.head = draw_flit();
    store.head[HEAD_SEGMENT_LSB +: SEGMENT_BITS] = store.segment;
    store.head[HEAD_OFFSET_LSB +: OFFSET_BITS] = store.offset;
    store.head[HEAD_LENGTH_LSB +: LENGTH_BITS] = store.length;
    store.head[HEAD_GROUP_LSB +: GROUP_BITS] = store.group;
    store.payload = new[payload_flits(int'(store.length))];
    foreach (store.payload[k]) begin
      store.payload[k] = draw_flit();
    end
    return store;
  endfunction

  function automatic bit in_window(longint cycle);
    return first_flit >= 0 && cycle >= first_flit + WINDOW_LEAD && cycle < first_flit + WINDOW_LEAD + WINDOW_CYCLES;
  endfunction

  task automatic drive_flit();
    sent = 0;
    if (!busy && sending) begin
      current = new_store();
      busy = 1;
      next_flit = 0;
    end
    if (ready_seen && credits > 0 && busy) begin
      lnk_flit_valid = 1;
      lnk_flit_head = next_flit == 0;
      lnk_flit_data = next_flit == 0 ? current.head : current.payload[next_flit - 1];
      credits--;
      sent = 1;
    end else begin
      lnk_flit_valid = 0;
      lnk_flit_head = 0;
      lnk_flit_data = draw_flit();
      if (in_window(rx_cycles)) begin
        if (credits == 0) begin
          window_no_credit++;
        end else begin
          window_no_store++;
        end
      end
    end
  endtask

  task automatic sample_cycle();
    if (sent) begin
      if (lnk_credit_ready !== 1'b1) begin
        fail("a flit was sent and credit_ready fell");
      end else begin
        if (first_flit < 0) begin
          first_flit = rx_cycles;
        end
        if (in_window(rx_cycles)) begin
          window_flits++;
        end
        if (next_flit == 0) begin
          expect_store(current);
        end
        accepted++;
        next_flit++;
        if (next_flit == 1 + current.payload.size()) begin
          busy = 0;
        end
      end
    end
    if (first_flit >= 0 && rx_cycles == first_flit + WINDOW_LEAD + WINDOW_CYCLES - 1) begin
      window_over = 1;
    end

    if (lnk_credit_ready !== 1'b1) begin
      if (ready_seen) begin
        fail("credit_ready fell without a reset");
      end
      ready_seen = 0;
      credits = 0;
    end else begin
      if (!ready_seen && lnk_credit_half !== 1'b0) begin
        fail("credit_ready rose at half rate");
      end
      ready_seen = 1;
      if (lnk_credit === 1'b1) begin
        credits++;
        if (credits > INGRESS_DEPTH) begin
          fail($sformatf("%0d credits returned", credits));
        end
      end
    end
    rx_cycles++;
  endtask

  // segments 0 to 3 at random bases
  task automatic program_segments();
    bit [63:0] value;
    for (int s = 0; s < SEGMENTS; s++) begin
      segments[s] = '{base: 34'(draw64()), size: 28'hfff_ffff, writable: 1, valid: 1};
      cfg_access(1, 0, 8'(s), entry_word(segments[s]), value);
    end
    for (int s = 0; s <= SEGMENTS; s++) begin
      cfg_access(0, 0, 8'(s), '0, value);
      if (s < SEGMENTS && value != entry_word(segments[s])) begin
        fail($sformatf("segment %0d reads %016h, written %016h", s, value, entry_word(segments[s])));
      end
      if (s == SEGMENTS && value != 0) begin
        fail($sformatf("segment %0d reads %016h after the clearing", s, value));
      end
    end
  endtask

  task automatic start_up();
    realtime limit;
    cfg_valid = 0;
    cfg_write = 0;
    cfg_drop = 0;
    cfg_index = 0;
    cfg_wdata = 0;
    #30;
    @(posedge lnk_clk_full);
    #0.1;
    lnk_rst_n = 1;
    #20;
    @(posedge core_clk);
    #0.1;
    core_rst_n = 1;
    core_release = $realtime;

    // the tables are cleared within 300 core cycles and credit_ready rises at most 64 receive cycles later
    limit = core_release + 300 * core_period + 64 * 0.8 + 20.0;
    while (lnk_credit_ready !== 1'b1 && $realtime < limit) begin
      @(posedge core_clk);
    end
    if (lnk_credit_ready !== 1'b1) begin
      fail($sformatf("credit_ready still 0 %0.1f ns after the core reset", $realtime - core_release));
    end
    while ($realtime < core_release + 300 * core_period) begin
      @(posedge core_clk);
    end
    program_segments();
  endtask

  task automatic report_rate();
    string figure;
    real rate;
    rate = 1000.0 * real'(window_flits) / real'(WINDOW_CYCLES);
    figure = $sformatf("port_rate_%s_entries%0d_rx_flits_per_kcycle", mix, WCB_ENTRIES);
    $display("port rate: %0d flits in %0d receive cycles, %0d without a credit, %0d with a credit and no store",
             window_flits, WINDOW_CYCLES, window_no_credit, window_no_store);
    $display("FIGURE %s %0.1f", figure, rate);
    if (window_flits != WINDOW_CYCLES) begin
      fail($sformatf("the port took %0d flits in %0d receive cycles", window_flits, WINDOW_CYCLES));
    end
    if (window_no_store != 0) begin
      fail($sformatf("bench: the adapter held a credit and had no flit in %0d receive cycles", window_no_store));
    end
  endtask

  task automatic drain();
    bit [63:0] value;
    int waited;

    sending = 0;
    waited = 0;
    while ((busy || pending.num() > 0) && waited < DRAIN_CYCLES) begin
      @(posedge core_clk);
      waited++;
    end
    repeat (100) @(posedge core_clk);

    if (busy) begin
      fail("the adapter could not finish its last store");
    end
    if (pending.num() > 0) begin
      foreach (pending[line]) begin
        fail($sformatf("line 0x%09h: %0d pieces never written, the first of store %0d in group %0d", line,
                       pending[line].size(), pending[line][0].store, pending[line][0].group));
      end
    end
    if (pieces_written != pieces_expected) begin
      fail($sformatf("%0d pieces written of %0d", pieces_written, pieces_expected));
    end
    if (core_cycles - last_request < 64) begin
      fail("the port still requests lines after the drain");
    end
    if (credits != INGRESS_DEPTH) begin
      fail($sformatf("the adapter holds %0d credits after the drain", credits));
    end
    cfg_access(0, 1, 8'd0, '0, value);
    if (value[31:0] != 0) begin
      fail($sformatf("drop counter %0d", value[31:0]));
    end
  endtask

  initial begin : main
    #0.002;
    $display("port rate run: mix %s, WCB_ENTRIES %0d, seed %0d, lines 0 to %0d, groups 0 to %0d, slot of port %0d, link phase %0.3f ns",
             mix, WCB_ENTRIES, seed, line_span - 1, groups - 1, slot_port, link_phase);
    if (mix != "unaligned128" && mix != "lines" && mix != "scattered8") begin
      fail($sformatf("unknown mix %s", mix));
      finish_run();
    end
    start_up();
    for (int s = 0; s < SEGMENTS; s++) begin
      $display("segment %0d base 0x%09h", s, segments[s].base);
    end
    sending = 1;
    wait (window_over);
    $display("[%0.3f ns] window of receive cycles %0d to %0d, first flit in cycle %0d", $realtime,
             first_flit + WINDOW_LEAD, first_flit + WINDOW_LEAD + WINDOW_CYCLES - 1, first_flit);
    report_rate();
    drain();
    $display("stores %0d, flits %0d, pieces %0d, line writes %0d (%0d of several pieces), pieces written %0d",
             stores_taken, accepted, pieces_expected, line_writes, merged_writes, pieces_written);
    finish_run();
  end

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  endtask

  // watchdog and error limit
  initial begin
    #(WATCHDOG_NS);
    $display("[%0.3f ns] watchdog: the run did not finish", $realtime);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  initial begin
    wait (errors >= ERROR_LIMIT);
    $display("BENCH FAIL: stopped after %0d errors", errors);
    $finish;
  end

endmodule
