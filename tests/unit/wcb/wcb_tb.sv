`timescale 1ns/1ps

module wcb_tb;
  import rsl_pkg::*;

  parameter int ENTRIES = 12;

  localparam real PERIOD_NS = 0.678;
  localparam int WATCHDOG_CYCLES = 400000;
  localparam int IDLE_LATENCY = 21;
  localparam logic [LINE_BYTES-1:0] FULL = '1;

  typedef struct {
    logic [LINE_ADDR_BITS-1:0] line;
    logic [GROUP_BITS-1:0]     group;
    logic [LINE_BYTES-1:0]     be;
    logic [FLIT_BITS-1:0]      data;
    int                        gap;
    bit                        merges;
  } piece_t;

  typedef enum int {GRANT_ALWAYS, GRANT_NONE, GRANT_RANDOM, GRANT_DENY_FIRST} grant_mode_t;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  // rotator side
  logic                      rot_valid = 1'b0;
  logic                      rot_ready;
  logic [LINE_ADDR_BITS-1:0] rot_line = '0;
  logic [GROUP_BITS-1:0]     rot_group = '0;
  logic [FLIT_BITS-1:0]      rot_data = '0;
  logic [LINE_BYTES-1:0]     rot_be = '0;
  bit                        rot_merges = 1'b0;

  // entries between the two units
  logic [ENTRIES-1:0]                     entry_ready;
  logic [ENTRIES-1:0][ENTRIES-1:0]        entry_ahead;
  logic [ENTRIES-1:0][LINE_ADDR_BITS-1:0] entry_line;
  logic [ENTRIES-1:0][GROUP_BITS-1:0]     entry_group;
  logic [ENTRIES-1:0][FLIT_BITS-1:0]      entry_data;
  logic [ENTRIES-1:0][LINE_BYTES-1:0]     entry_be;
  logic [ENTRIES-1:0][PIECE_BITS-1:0]     entry_pieces;
  logic [ENTRIES-1:0]                     entry_free;
  logic                                   short_of_room;
  logic                                   busy;

  // channel side
  logic [2:0]                ln_slot = '0;
  logic                      ln_req_valid;
  logic [2:0]                ln_req_bank;
  logic                      ln_valid;
  logic [LINE_ADDR_BITS-1:0] ln_addr;
  logic [GROUP_BITS-1:0]     ln_group;
  logic [FLIT_BITS-1:0]      ln_data;
  logic [LINE_BYTES-1:0]     ln_be;
  logic [PIECE_BITS-1:0]     ln_pieces;
  logic                      ln_grant = 1'b0;

  always #(PERIOD_NS / 2) clk = ~clk;

  rsl_wcb #(
    .WCB_ENTRIES (ENTRIES)
  ) u_wcb (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .rot_valid  (rot_valid),
    .rot_ready  (rot_ready),
    .rot_line   (rot_line),
    .rot_group  (rot_group),
    .rot_data   (rot_data),
    .rot_be     (rot_be),
    .entry_ready  (entry_ready),
    .entry_ahead  (entry_ahead),
    .entry_line   (entry_line),
    .entry_group  (entry_group),
    .entry_data   (entry_data),
    .entry_be     (entry_be),
    .entry_pieces (entry_pieces),
    .entry_free   (entry_free),
    .short_of_room (short_of_room),
    .busy       (busy)
  );

  rsl_alloc_port #(
    .WCB_ENTRIES (ENTRIES)
  ) u_alloc (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .entry_ready    (entry_ready),
    .entry_ahead    (entry_ahead),
    .entry_line     (entry_line),
    .entry_group    (entry_group),
    .entry_data     (entry_data),
    .entry_be       (entry_be),
    .entry_pieces   (entry_pieces),
    .entry_free     (entry_free),
    .short_of_room  (short_of_room),
    .ln_slot      (ln_slot),
    .ln_req_valid (ln_req_valid),
    .ln_req_bank  (ln_req_bank),
    .ln_valid     (ln_valid),
    .ln_addr      (ln_addr),
    .ln_group     (ln_group),
    .ln_data      (ln_data),
    .ln_be        (ln_be),
    .ln_pieces    (ln_pieces),
    .ln_grant     (ln_grant)
  );

  // bench state
  int          errors = 0;
  int          shown = 0;
  longint      cycle = 0;
  string       test;
  int          seed = 1;
  piece_t      feed[$];
  int          idle_left = -1;
  bit          presenting = 1'b0;
  int          seq = 0;
  longint      last_accept = -1;
  int          accepted = 0;
  longint      accept_cycle[int];
  int          stalls = 0;
  grant_mode_t grant_mode = GRANT_ALWAYS;
  int          grant_percent = 100;
  longint      blackout_until = 0;
  bit          denied[longint];

  // the k-th store to a byte carries k mod 256, so the order at the bank can be checked byte by byte
  int          writes_of[longint];
  int          bank_seen[longint];
  int          writer_seq[longint];
  int          writer_group[longint];
  longint      line_last_seq[longint];
  int          pieces_in[int];
  int          pieces_out[int];
  int          lines_out = 0;
  int          max_pieces = 0;
  int          total_in = 0;
  int          total_out = 0;

  // channel model
  logic        req_seen = 1'b0;
  logic [2:0]  req_bank_seen = '0;
  longint      first_request = -1;
  longint      capture_cycle[$];
  logic [LINE_ADDR_BITS-1:0] capture_line[$];
  longint      window_start = -1;
  longint      window_end = -1;
  int          window_lines = 0;

  // request monitor
  logic [2:0]  slot_before = '0;
  logic [2:0]  slot_seen[longint];
  logic [7:0]  watch_banks = '0;
  bit          watch_alone = 1'b0;
  longint      watch_start = -1;
  longint      watch_end = -1;
  int          watch_cycles = 0;
  int          watch_requests = 0;
  int          watch_foreign = 0;
  longint      request_cycle[$];
  logic [2:0]  request_bank[$];

  // Entries held, counted from the pieces taken and the grants given. The count is exact only while every piece
  // that takes an entry of its own is known to the bench, so only the tests that set room_exact compare it with
  // the buffer's flag.
  int          held_model = 0;
  bit          stage_waiting = 1'b0;
  bit          stage_merges = 1'b0;
  int          free_seen[longint];
  bit          granted_at[longint];
  bit          room_exact = 1'b0;
  bit          flag_reported = 1'b0;

  function automatic longint byte_addr(logic [LINE_ADDR_BITS-1:0] line, int b);
    return (longint'(line) << 6) + longint'(b);
  endfunction

  function automatic longint writer_key(longint addr, int k);
    return (addr << 16) + longint'(k);
  endfunction

  function automatic void fail(string what);
    errors++;
    shown++;
    if (shown <= 10) begin
      $display("BENCH FAIL cycle %0d: %s", cycle, what);
    end
  endfunction

  // queue a piece and record which store writes each of its bytes
  function automatic void add_piece(logic [LINE_ADDR_BITS-1:0] line, int group, logic [LINE_BYTES-1:0] be, int gap,
                                    bit merges = 1'b0);
    piece_t p;
    int k;
    longint addr;
    p.line = line;
    p.group = GROUP_BITS'(group);
    p.be = be;
    p.gap = gap;
    p.merges = merges;
    for (int b = 0; b < LINE_BYTES; b++) begin
      p.data[8*b +: 8] = 8'($urandom);
      if (be[b]) begin
        addr = byte_addr(line, b);
        k = writes_of.exists(addr) ? writes_of[addr] + 1 : 1;
        writes_of[addr] = k;
        writer_seq[writer_key(addr, k)] = seq;
        writer_group[writer_key(addr, k)] = group;
        p.data[8*b +: 8] = 8'(k);
      end
    end
    if (!pieces_in.exists(group)) begin
      pieces_in[group] = 0;
    end
    pieces_in[group]++;
    total_in++;
    seq++;
    feed.push_back(p);
  endfunction

  function automatic logic [LINE_BYTES-1:0] byte_range(int first, int count);
    logic [LINE_BYTES-1:0] be;
    be = '0;
    for (int b = first; b < first + count && b < LINE_BYTES; b++) begin
      be[b] = 1'b1;
    end
    return be;
  endfunction

  // every byte of a line must move forward and come from the line's group
  function automatic void bank_write(logic [LINE_ADDR_BITS-1:0] line, logic [GROUP_BITS-1:0] group,
                                     logic [FLIT_BITS-1:0] data, logic [LINE_BYTES-1:0] be,
                                     logic [PIECE_BITS-1:0] pieces);
    longint lowest;
    longint highest;
    longint addr;
    int k;
    int last;
    lowest = 64'h7fff_ffff_ffff_ffff;
    highest = -1;
    if (pieces == 0) begin
      fail($sformatf("line %h with no pieces", line));
    end
    if (be == 0) begin
      fail($sformatf("line %h with no bytes", line));
    end
    for (int b = 0; b < LINE_BYTES; b++) begin
      if (be[b]) begin
        addr = byte_addr(line, b);
        if (!writes_of.exists(addr)) begin
          fail($sformatf("byte %h written but never stored", addr));
          continue;
        end
        last = bank_seen.exists(addr) ? bank_seen[addr] : 0;
        k = last + 1;
        while (k <= writes_of[addr] && 8'(k) != data[8*b +: 8]) begin
          k++;
        end
        if (k > writes_of[addr]) begin
          fail($sformatf("byte %h value %0d after store %0d: out of order", addr, data[8*b +: 8], last));
          continue;
        end
        if (writer_group[writer_key(addr, k)] != int'(group)) begin
          fail($sformatf("byte %h of group %0d in a line of group %0d", addr,
                         writer_group[writer_key(addr, k)], group));
        end
        bank_seen[addr] = k;
        if (writer_seq[writer_key(addr, k)] < lowest) begin
          lowest = writer_seq[writer_key(addr, k)];
        end
        if (writer_seq[writer_key(addr, k)] > highest) begin
          highest = writer_seq[writer_key(addr, k)];
        end
      end
    end
    if (line_last_seq.exists(longint'(line)) && lowest <= line_last_seq[longint'(line)]) begin
      fail($sformatf("line %h: store %0d arrives after store %0d", line, lowest, line_last_seq[longint'(line)]));
    end
    if (!line_last_seq.exists(longint'(line)) || highest > line_last_seq[longint'(line)]) begin
      line_last_seq[longint'(line)] = highest;
    end
    if (!pieces_out.exists(int'(group))) begin
      pieces_out[int'(group)] = 0;
    end
    pieces_out[int'(group)] += int'(pieces);
    total_out += int'(pieces);
    lines_out++;
    if (int'(pieces) > max_pieces) begin
      max_pieces = int'(pieces);
    end
  endfunction

  // a bank is open to the partition at its own slot and at an odd distance from it
  function automatic bit bank_open(int bank, int slot);
    int distance;
    distance = (bank - slot + 8) % 8;
    return distance == 0 || distance % 2 == 1;
  endfunction

  function automatic int nearest_bank(logic [7:0] banks, int slot);
    for (int step = 0; step < 8; step++) begin
      if (banks[(slot + step) % 8]) begin
        return (slot + step) % 8;
      end
    end
    return -1;
  endfunction

  // Only a lone entry, with no bank holding two and at least three entries free before the choice, keeps off the
  // other partitions' slots.
  function automatic bit request_due(logic [7:0] banks, int slot, bit alone, int free);
    if (alone && free >= 3) begin
      return bank_open(nearest_bank(banks, slot), slot);
    end
    return banks != '0;
  endfunction

  function automatic int free_at(longint at);
    return free_seen.exists(at) ? free_seen[at] : ENTRIES;
  endfunction

  function automatic bit decide(logic [LINE_ADDR_BITS-1:0] line);
    case (grant_mode)
      GRANT_ALWAYS: begin
        return 1'b1;
      end
      GRANT_NONE: begin
        return 1'b0;
      end
      GRANT_DENY_FIRST: begin
        if (!denied.exists(longint'(line))) begin
          denied[longint'(line)] = 1'b1;
          return 1'b0;
        end
        return 1'b1;
      end
      default: begin
        if (cycle < blackout_until) begin
          return 1'b0;
        end
        if ($urandom_range(999) == 0) begin
          blackout_until = cycle + longint'($urandom_range(40, 10));
        end
        return $urandom_range(99) < grant_percent;
      end
    endcase
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // slot counter of the top for partition 0
  always @(posedge clk) begin
    if (!rst_n) begin
      ln_slot <= '0;
    end else begin
      ln_slot <= ln_slot + 3'd1;
    end
  end

  // piece driver
  always @(posedge clk) begin
    piece_t p;
    if (rst_n) begin
      if (rot_valid && !rot_ready) begin
        stalls++;
      end
      if (rot_valid && rot_ready) begin
        presenting = 1'b0;
        last_accept = cycle;
        accept_cycle[accepted] = cycle;
        accepted++;
      end
      if (!presenting && feed.size() > 0) begin
        if (idle_left < 0) begin
          idle_left = feed[0].gap;
        end
        if (idle_left == 0) begin
          p = feed.pop_front();
          rot_line <= p.line;
          rot_group <= p.group;
          rot_be <= p.be;
          rot_data <= p.data;
          rot_merges <= p.merges;
          presenting = 1'b1;
          idle_left = -1;
        end else begin
          idle_left--;
        end
      end
      rot_valid <= presenting;
    end
  end

  // A piece taken in n waits in stage 2 from n+1 and takes its entry in the first cycle that the buffer is ready,
  // held from the next. A line granted in the cycle after its request leaves the buffer three cycles later.
  always @(posedge clk) begin
    if (!rst_n) begin
      held_model = 0;
      stage_waiting = 1'b0;
    end else begin
      free_seen[cycle] = ENTRIES - held_model;
      if (room_exact && cycle > 0 && short_of_room !== (free_at(cycle - 1) < 3) && !flag_reported) begin
        flag_reported = 1'b1;
        fail($sformatf("buffer short of room %0b after %0d entries free", short_of_room, free_at(cycle - 1)));
      end
      if (stage_waiting && rot_ready) begin
        held_model += int'(!stage_merges);
        stage_waiting = 1'b0;
      end
      if (granted_at.exists(cycle - 2)) begin
        held_model--;
      end
      if (rot_valid && rot_ready) begin
        stage_waiting = 1'b1;
        stage_merges = rot_merges;
      end
    end
  end

  // the channel registers a request in n, takes the line in n+1 and registers the grant for n+2
  always @(posedge clk) begin
    bit grant_now;
    if (!rst_n) begin
      req_seen <= 1'b0;
      ln_grant <= 1'b0;
      slot_before <= '0;
    end else begin
      grant_now = 1'b0;
      if (ln_valid !== req_seen) begin
        fail("line valid does not follow its request");
      end
      if (req_seen) begin
        if (ln_addr[2:0] != req_bank_seen) begin
          fail($sformatf("line %h offered to bank %0d", ln_addr, req_bank_seen));
        end
        grant_now = decide(ln_addr);
        if (grant_now) begin
          granted_at[cycle] = 1'b1;
          bank_write(ln_addr, ln_group, ln_data, ln_be, ln_pieces);
          capture_cycle.push_back(cycle);
          capture_line.push_back(ln_addr);
          if (cycle >= window_start && cycle < window_end) begin
            window_lines++;
          end
        end
      end
      if (ln_req_valid && first_request < 0) begin
        first_request = cycle;
      end
      if (ln_req_valid) begin
        request_cycle.push_back(cycle);
        request_bank.push_back(ln_req_bank);
      end
      ln_grant <= grant_now;
      req_seen <= ln_req_valid;
      req_bank_seen <= ln_req_bank;

      // the request of this cycle was chosen by the slot of the one before, from the watched banks only
      if (cycle >= watch_start && cycle < watch_end) begin
        watch_cycles++;
        if (ln_req_valid !== request_due(watch_banks, int'(slot_before), watch_alone, free_at(cycle - 2))) begin
          fail($sformatf("request valid %0b after slot %0d, banks %b, %0d entries free", ln_req_valid, slot_before,
                         watch_banks, free_at(cycle - 2)));
        end else if (ln_req_valid && int'(ln_req_bank) != nearest_bank(watch_banks, int'(slot_before))) begin
          fail($sformatf("bank %0d requested after slot %0d, banks %b", ln_req_bank, slot_before, watch_banks));
        end
        if (ln_req_valid) begin
          watch_requests++;
          if (!bank_open(int'(ln_req_bank), int'(slot_before))) begin
            watch_foreign++;
          end
        end
      end
      slot_seen[cycle] = ln_slot;
      slot_before <= ln_slot;
    end
  end

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_fed();
    while (feed.size() > 0 || presenting) begin
      @(posedge clk);
    end
  endtask

  // run until every line has been granted, then compare the bank with the stores
  task automatic drain();
    int quiet;
    wait_fed();
    quiet = 0;
    while (quiet < 40) begin
      @(posedge clk);
      quiet = (busy || ln_req_valid || req_seen || ln_grant) ? 0 : quiet + 1;
    end
    foreach (writes_of[addr]) begin
      if (!bank_seen.exists(addr) || bank_seen[addr] != writes_of[addr]) begin
        fail($sformatf("byte %h holds store %0d of %0d", addr,
                       bank_seen.exists(addr) ? bank_seen[addr] : 0, writes_of[addr]));
      end
    end
    foreach (pieces_in[group]) begin
      if (!pieces_out.exists(group) || pieces_out[group] != pieces_in[group]) begin
        fail($sformatf("group %0d: %0d pieces in, %0d counted out", group, pieces_in[group],
                       pieces_out.exists(group) ? pieces_out[group] : 0));
      end
    end
    if (total_out != total_in) begin
      fail($sformatf("%0d pieces in, %0d counted out", total_in, total_out));
    end
    if (room_exact && held_model != 0) begin
      fail($sformatf("%0d entries counted as held after the drain", held_model));
    end
    held_model = 0;
  endtask

  task automatic reset_dut();
    rst_n = 1'b0;
    wait_cycles(5);
    @(negedge clk);
    rst_n = 1'b1;
    wait_cycles(2);
  endtask

  // the two orderings that the merge and request rules exist for, and a merge against a pending line
  task automatic run_order();
    logic [LINE_ADDR_BITS-1:0] line;
    grant_mode = GRANT_DENY_FIRST;
    line = 34'h0_1234_5670;
    add_piece(line, 1, FULL, 0);
    add_piece(line, 2, FULL, 0);
    drain();
    line = 34'h0_1234_5671;
    add_piece(line, 1, byte_range(0, 1), 0);
    add_piece(line, 2, byte_range(0, 1), 0);
    drain();
    line = 34'h0_1234_5672;
    add_piece(line, 1, byte_range(0, 1), 0);
    add_piece(line, 2, byte_range(0, 1), 0);
    add_piece(line, 1, byte_range(0, 1), 0);
    drain();
    line = 34'h0_1234_5673;
    add_piece(line, 1, byte_range(0, 1), 3);
    add_piece(line, 2, byte_range(1, 1), 3);
    add_piece(line, 1, byte_range(2, 1), 3);
    drain();
    line = 34'h0_1234_5674;
    add_piece(line, 1, FULL, 0);
    add_piece(line, 1, byte_range(0, 8), 5);
    add_piece(line, 1, byte_range(8, 8), 0);
    drain();
    if (lines_out != 12) begin
      fail($sformatf("%0d line writes for the order cases, 12 expected", lines_out));
    end
  endtask

  // two groups sharing a line
  task automatic run_shared_line();
    logic [LINE_ADDR_BITS-1:0] line;
    line = 34'h0_0000_0100;
    add_piece(line, 3, FULL, 0);
    add_piece(line + 1, 3, byte_range(0, 32), 0);
    add_piece(line + 1, 4, byte_range(32, 32), 0);
    drain();
    if (pieces_out[3] != 2 || pieces_out[4] != 1) begin
      fail("shared line: counts of groups 3 and 4 are not 2 and 1");
    end
    for (int n = 0; n < 300; n++) begin
      add_piece(line + 34'($urandom_range(3)), 5 + $urandom_range(1), byte_range($urandom_range(63), 1 + $urandom_range(15)),
                $urandom_range(3));
    end
    drain();
  endtask

  // one word rewritten 200 times, less than 16 cycles apart
  task automatic run_rewrites();
    logic [LINE_ADDR_BITS-1:0] line;
    line = 34'h2_0000_0008;
    for (int n = 0; n < 200; n++) begin
      add_piece(line, 9, byte_range(8, 8), $urandom_range(14));
    end
    drain();
    if (max_pieces > 127) begin
      fail($sformatf("line with %0d pieces", max_pieces));
    end
    if (lines_out != 2 || max_pieces != 127) begin
      fail($sformatf("%0d rewrites gave %0d lines of at most %0d pieces, 127 and 73 expected", 200, lines_out,
                     max_pieces));
    end
  endtask

  // an entry closes after 16 cycles without a merge, and not before
  task automatic run_idle();
    logic [LINE_ADDR_BITS-1:0] line;
    longint choice;
    int slot;
    int expected;
    logic [7:0] distances;
    int mark;
    int refreshed;
    line = 34'h0_0000_0040;
    distances = '0;

    // The line is alone and the buffer nearly empty, so its request waits a cycle when its bank is at another
    // partition's slot. Each bank starts at the same slot phase, so the eight banks meet the eight distances.
    room_exact = 1'b1;
    for (int bank = 0; bank < 8; bank++) begin
      while (ln_slot != 3'd0) begin
        @(posedge clk);
      end
      for (int n = 0; n < 5; n++) begin
        add_piece(line + 34'(bank), 2, byte_range(4 * n, 4), n == 0 ? 0 : 15, n > 0);
      end
      wait_fed();
      first_request = -1;
      wait_cycles(IDLE_LATENCY + 4);
      choice = last_accept + IDLE_LATENCY - 1;
      slot = int'(slot_seen[choice]);
      if (free_at(choice - 1) != ENTRIES - 1) begin
        fail($sformatf("bank %0d line: %0d entries free before its choice, %0d expected", bank, free_at(choice - 1),
                       ENTRIES - 1));
      end
      expected = bank_open(bank, slot) || free_at(choice - 1) < 3 ? IDLE_LATENCY : IDLE_LATENCY + 1;
      distances[(bank - slot + 8) % 8] = 1'b1;
      if (first_request != last_accept + expected) begin
        fail($sformatf("bank %0d line requested %0d cycles after its last piece, %0d expected at slot %0d",
                       bank, first_request - last_accept, expected, slot));
      end
      drain();
      if (lines_out != bank + 1 || max_pieces != 5) begin
        fail($sformatf("pieces 16 cycles apart gave %0d lines, %0d of 5 pieces expected", lines_out, bank + 1));
      end
    end
    if (distances != 8'hff) begin
      fail($sformatf("idle lines met the distances %b from the slot, all eight expected", distances));
    end
    room_exact = 1'b0;

    for (int n = 0; n < 4; n++) begin
      add_piece(line + 34'd9, 2, byte_range(4 * n, 4), n == 0 ? 0 : 16);
    end
    drain();
    if (lines_out != 12) begin
      fail($sformatf("pieces 17 cycles apart gave %0d lines, 4 more expected", lines_out - 8));
    end

    // with every entry open, a piece for another line closes the oldest at once
    line = 34'h0_0000_0200;
    mark = capture_line.size();
    for (int round = 0; round < 2; round++) begin
      for (int n = 0; n < ENTRIES; n++) begin
        add_piece(line + 34'(n), 2, byte_range(round, 1), 0);
      end
    end
    refreshed = seq - ENTRIES;
    add_piece(line + 34'(ENTRIES), 2, byte_range(0, 1), 0);
    drain();
    if (capture_line.size() <= mark || capture_line[mark] != line) begin
      fail("a piece waiting for an entry did not close the oldest one first");
    end else if (capture_cycle[mark] >= accept_cycle[refreshed] + IDLE_LATENCY) begin
      fail($sformatf("oldest entry written %0d cycles after its last piece, by the idle rule",
                     capture_cycle[mark] - accept_cycle[refreshed]));
    end
  endtask

  // full lines one a cycle, over all banks and then over one bank
  task automatic run_throughput();
    logic [LINE_ADDR_BITS-1:0] first;
    int slot;
    int retry_slot;
    int expected;
    logic [7:0] free_slots;
    longint refused[8];
    int retry[8];
    int retry_min;
    int held_back;
    int mark;
    room_exact = 1'b1;
    for (int phase = 0; phase < 2; phase++) begin
      for (int n = 0; n < 400; n++) begin
        add_piece(34'h1_0000_0000 + 34'(phase == 0 ? n : 8 * n) + 34'(1024 * phase), 6, FULL, 0);
      end
      stalls = 0;
      window_start = cycle + 50;
      window_end = window_start + 300;
      window_lines = 0;

      // many entries of bank 0 leave the choice free, so bank 0 is requested in every cycle
      if (phase == 1) begin
        watch_cycles = 0;
        watch_requests = 0;
        watch_banks = 8'b0000_0001;
        watch_alone = 1'b0;
        watch_start = window_start - 1;
        watch_end = window_end - 1;
      end
      drain();
      watch_banks = '0;
      if (stalls != 0) begin
        fail($sformatf("phase %0d: pieces waited %0d cycles", phase, stalls));
      end
      if (window_lines != 300) begin
        fail($sformatf("phase %0d: %0d lines in 300 cycles", phase, window_lines));
      end
      if (phase == 1 && (watch_cycles != 300 || watch_requests != 300)) begin
        fail($sformatf("one bank: %0d requests in %0d cycles, 300 expected", watch_requests, watch_cycles));
      end
      $display("FIGURE lines_per_kcycle_%0d %0d", phase, window_lines * 1000 / 300);
    end

    // Two banks stay eligible while every grant is refused, so a request is due every cycle, at the other
    // partitions' slots too. Banks 0 and 4 are nearest in four slots each and are requested at even distance in two.
    shown = 0;
    grant_mode = GRANT_NONE;
    for (int n = 0; n < ENTRIES; n++) begin
      add_piece(34'h1_0000_4000 + 34'(8 * n + 4 * (n % 2)), 6, FULL, 0);
    end
    wait_fed();
    wait_cycles(10);
    watch_cycles = 0;
    watch_requests = 0;
    watch_foreign = 0;
    watch_banks = 8'b0001_0001;
    watch_start = cycle + 2;
    watch_end = watch_start + 64;
    wait_cycles(70);
    watch_banks = '0;
    grant_mode = GRANT_ALWAYS;
    drain();
    if (watch_cycles != 64 || watch_requests != 64 || watch_foreign != 16) begin
      fail($sformatf("two banks: %0d requests in %0d cycles, %0d at other partitions' slots, 64 and 16 expected",
                     watch_requests, watch_cycles, watch_foreign));
    end

    // Two full lines of bank 0 close a cycle apart and the first is granted. Once the first is chosen the second is
    // alone, but bank 0 held both in the cycle before, so it is requested in the next cycle at any slot. Its first
    // request is refused, and when it comes back it is alone and keeps off the other partitions' slots.
    shown = 0;
    grant_mode = GRANT_DENY_FIRST;
    free_slots = '0;
    retry_min = 1000;
    for (int phase = 0; phase < 8; phase++) begin
      first = 34'h1_0000_8000 + 34'(16 * phase);
      denied[longint'(first)] = 1'b1;
      while (ln_slot != 3'(phase)) begin
        @(posedge clk);
      end
      request_cycle.delete();
      request_bank.delete();
      mark = capture_line.size();
      add_piece(first, 6, FULL, 0);
      add_piece(first + 34'd8, 6, FULL, 0);
      drain();
      refused[phase] = -1;
      if (accept_cycle[accepted - 1] != accept_cycle[accepted - 2] + 1) begin
        fail($sformatf("phase %0d: the two lines were taken %0d cycles apart", phase,
                       accept_cycle[accepted - 1] - accept_cycle[accepted - 2]));
      end
      if (request_cycle.size() != 3 || (request_bank[0] | request_bank[1] | request_bank[2]) != 3'd0) begin
        fail($sformatf("phase %0d: %0d requests, three to bank 0 expected", phase, request_cycle.size()));
        continue;
      end
      if (capture_line.size() != mark + 2 || capture_line[mark] != first ||
          capture_line[mark + 1] != first + 34'd8) begin
        fail($sformatf("phase %0d: lines taken out of order", phase));
      end

      // the second line is chosen in the cycle of the first one's request
      slot = int'(slot_seen[request_cycle[0]]);
      free_slots[slot] = 1'b1;
      if (request_cycle[1] != request_cycle[0] + 1) begin
        fail($sformatf("phase %0d: second line requested %0d cycles after the first, chosen at slot %0d, 1 expected",
                       phase, request_cycle[1] - request_cycle[0], slot));
      end
      refused[phase] = request_cycle[1];
      retry[phase] = int'(request_cycle[2] - request_cycle[1]);
      if (retry[phase] < retry_min) begin
        retry_min = retry[phase];
      end
    end
    grant_mode = GRANT_ALWAYS;
    if ((free_slots & 8'b0101_0100) == '0) begin
      fail($sformatf("second lines chosen at slots %b, none at another partition's slot", free_slots));
    end

    // A refused line comes back five cycles after its request at the earliest, and the delay is not fixed. The
    // shortest retry seen is taken as one chosen at an open slot, and a retry chosen at another partition's slot must
    // take one cycle more. The first line has left by then, so the buffer has room and the rule holds.
    held_back = 0;
    if (retry_min < 5) begin
      fail($sformatf("refused line requested again after %0d cycles, 5 at the earliest", retry_min));
    end
    for (int phase = 0; phase < 8; phase++) begin
      if (refused[phase] < 0) begin
        continue;
      end
      retry_slot = int'(slot_seen[refused[phase] + longint'(retry_min) - 1]);
      if (free_at(refused[phase] + longint'(retry_min) - 2) < 3) begin
        fail($sformatf("phase %0d: %0d entries free before the retry", phase,
                       free_at(refused[phase] + longint'(retry_min) - 2)));
      end
      expected = bank_open(0, retry_slot) ? retry_min : retry_min + 1;
      held_back += int'(!bank_open(0, retry_slot));
      $display("INFO phase %0d: second line chosen at slot %0d, retried after %0d cycles, first choice at slot %0d",
               phase, int'(slot_seen[refused[phase] - 1]), retry[phase], retry_slot);
      if (retry[phase] != expected) begin
        fail($sformatf("phase %0d: refused line requested again after %0d cycles, %0d expected at slot %0d", phase,
                       retry[phase], expected, retry_slot));
      end
    end
    if (held_back == 0) begin
      fail("no refused line met another partition's slot when it came back");
    end
  endtask

  // A chain of lines of one address in bank 0 leaves one eligible entry at a time, its oldest, while the rest wait
  // behind it and keep the buffer's room fixed. Every grant is refused for a while, then the chain drains.
  task automatic run_room();
    logic [LINE_ADDR_BITS-1:0] line;
    longint chain_cycle[8][$];
    int base[2];
    int gap;
    int kind;
    longint choice;
    int distance;
    int free;
    int expected;
    logic [7:0] short_met;
    logic [7:0] room_met;
    int two_met;
    int three_met;
    room_exact = 1'b1;
    short_met = '0;
    room_met = '0;
    two_met = 0;
    three_met = 0;

    // two and then three entries free at the start of each chain, from each slot phase
    for (int spare = 2; spare <= 3; spare++) begin
      for (int phase = 0; phase < 8; phase++) begin
        line = 34'h1_0002_0000 + 34'(8 * (8 * spare + phase));
        grant_mode = GRANT_NONE;
        while (ln_slot != 3'(phase)) begin
          @(posedge clk);
        end
        request_cycle.delete();
        request_bank.delete();
        // The oldest line stays open until the rest are in, so that its first choice already sees the final room.
        // A short buffer closes it at once, otherwise the idle rule does.
        add_piece(line, 7, byte_range(0, 8), 0);
        for (int n = 1; n < ENTRIES - spare; n++) begin
          add_piece(line, 8, FULL, 0);
        end
        wait_fed();
        wait_cycles(40);
        grant_mode = GRANT_ALWAYS;
        drain();
        if (request_bank.size() < ENTRIES - spare + 4 || request_bank.or() != 3'd0) begin
          fail($sformatf("chain of %0d lines: %0d requests, bank 0 and a few refusals expected", ENTRIES - spare,
                         request_bank.size()));
          continue;
        end
        chain_cycle[phase] = request_cycle;
      end

      // A refused request is retried after base[0] cycles at the earliest, and a granted one is followed by the
      // next line of the chain after base[1]. The shortest of each is taken as a choice at an open slot.
      base = '{1000, 1000};
      for (int phase = 0; phase < 8; phase++) begin
        for (int n = 1; n < chain_cycle[phase].size(); n++) begin
          kind = int'(granted_at.exists(chain_cycle[phase][n - 1] + 1));
          gap = int'(chain_cycle[phase][n] - chain_cycle[phase][n - 1]);
          if (gap < base[kind]) begin
            base[kind] = gap;
          end
        end
      end
      if (base[0] < 5) begin
        fail($sformatf("refused line requested again after %0d cycles, 5 at the earliest", base[0]));
      end

      // The choice at the earliest cycle falls at another partition's slot or not, and the buffer had three
      // entries free in the cycle before it or not. Only both together hold the line back a cycle.
      for (int phase = 0; phase < 8; phase++) begin
        for (int n = 1; n < chain_cycle[phase].size(); n++) begin
          kind = int'(granted_at.exists(chain_cycle[phase][n - 1] + 1));
          gap = int'(chain_cycle[phase][n] - chain_cycle[phase][n - 1]);
          choice = chain_cycle[phase][n - 1] + longint'(base[kind]) - 1;
          distance = (8 - int'(slot_seen[choice])) % 8;
          free = free_at(choice - 1);
          expected = bank_open(0, int'(slot_seen[choice])) || free < 3 ? base[kind] : base[kind] + 1;
          if (!bank_open(0, int'(slot_seen[choice]))) begin
            if (free < 3) begin
              short_met[distance] = 1'b1;
            end else begin
              room_met[distance] = 1'b1;
            end
            two_met += int'(free == 2);
            three_met += int'(free == 3);
          end
          if (gap != expected) begin
            fail($sformatf("lone line %s after %0d cycles, %0d expected at distance %0d with %0d entries free",
                           kind == 1 ? "followed" : "retried", gap, expected, distance, free));
          end
        end
        chain_cycle[phase].delete();
      end
      $display("INFO %0d entries free at the start: earliest retry %0d, next line %0d cycles", spare, base[0],
               base[1]);
    end

    $display("INFO closed slots met at distances %b with room and %b short, %0d times at two free, %0d at three",
             room_met, short_met, two_met, three_met);
    if ((short_met & 8'b0101_0100) != 8'b0101_0100 || (room_met & 8'b0101_0100) != 8'b0101_0100) begin
      fail($sformatf("lone lines met other partitions' slots at distances %b short of room and %b with room, %s",
                     short_met, room_met, "2, 4 and 6 expected in each"));
    end
    if (two_met == 0 || three_met == 0) begin
      fail($sformatf("%0d choices at another partition's slot with two entries free and %0d with three, %s",
                     two_met, three_met, "some of each expected"));
    end
    room_exact = 1'b0;
  endtask

  // random pieces over few lines, banks and groups, grants at random
  task automatic run_random();
    logic [LINE_ADDR_BITS-1:0] lines[10];
    logic [LINE_BYTES-1:0] be;
    int first;
    grant_mode = GRANT_RANDOM;
    for (int n = 0; n < 10; n++) begin
      lines[n] = 34'h0_0abc_0000 + 34'($urandom_range(3)) + 34'(8 * n);
    end
    for (int round = 0; round < 3; round++) begin
      grant_percent = round == 0 ? 50 : round == 1 ? 85 : 20;
      for (int n = 0; n < 1500; n++) begin
        first = $urandom_range(63);
        case ($urandom_range(4))
          0: be = FULL;
          1: be = byte_range(first, 1);
          2: be = byte_range(first, 1 + $urandom_range(63));
          3: be = {$urandom, $urandom};
          default: be = byte_range(first, 8);
        endcase
        if (be == 0) begin
          be = byte_range(first, 1);
        end
        add_piece(lines[$urandom_range(9)], 1 + $urandom_range(2), be,
                  $urandom_range(3) == 0 ? $urandom_range(20) : 0);
      end
      drain();
    end
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      test = "random";
    end
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    reset_dut();
    case (test)
      "order": run_order();
      "shared": run_shared_line();
      "rewrites": run_rewrites();
      "idle": run_idle();
      "throughput": run_throughput();
      "room": run_room();
      "random": run_random();
      default: fail($sformatf("unknown test %s", test));
    endcase
    $display("pieces %0d lines %0d largest %0d", total_in, lines_out, max_pieces);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
