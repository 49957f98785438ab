module rsl_tb_scoreboard
  import rsl_tb_pkg::*;
(
  input logic core_clk
);

  longint cycle;
  int errors;

  // segment tables
  segment_t table_ref [4][256];

  // while a table write races lookups, a store may see the other entry, and its pieces then land on the other line
  segment_t   either_entry [4][256];
  bit         either_on [4][256];
  bit         alternative [4];
  bit [33:0]  alternative_shift [4];
  bit [35:0]  alternate [bit [35:0]];

  // store in progress per port
  bit         busy [4];
  bit         dropping [4];
  int         due [4];
  int         flit_index [4];
  bit [33:0]  first_line [4];
  int         start_byte [4];
  int         store_length [4];
  bit [7:0]   store_group [4];
  bit [511:0] carry_data [4];
  bit [63:0]  carry_enables [4];
  int         store_pieces [4];
  int         expected_pieces [4];
  longint     accepted [4];

  // pieces not yet seen on a channel, by port and line
  piece_t pending [bit [35:0]][$];
  longint pending_definite;

  // expected memory, last value of each port per byte
  bit [511:0] image_value [bit [35:0]];
  bit [63:0]  image_written [bit [35:0]];
  bit [63:0]  image_loose [bit [35:0]];
  bit         image_lines [bit [33:0]];
  bit         image_visited [bit [33:0]];

  // line writes waiting for their acknowledgment
  line_write_t outstanding [8][$];
  last_write_t last_write [bit [35:0]];
  longint      next_write_id;

  // completion counters
  bit [21:0] count [256];
  bit [21:0] target [256];
  bit        armed [256];
  int        notify_due [256];
  longint    created [256];
  longint    acked [256];
  bit        used [256];
  bit        group_write [256];
  sample_t   history [256][$];

  // a count write racing acknowledgments leaves one of several counts, one for each cycle in which it can land
  bit        ack_logging [256];
  sample_t   ack_log [256][$];
  longint    race_start [256];
  bit [21:0] race_value [256];
  bit [21:0] count_options [256][$];

  // drop counters
  longint drop_min [4];
  longint drop_max [4];
  longint drop_flits [4][$];

  // notification latency, judged only where the specification's bound applies
  watch_t watches [$];
  longint bank_ack_cycle [8];
  longint sink_busy_cycle;
  int     group_access_open;
  longint group_access_cycle;
  longint latency_checked;
  longint latency_worst;
  longint latency_dropped [CONTENTION_REASONS];

  // acknowledgments as sampled in the last LOAD_EDGES edges, kept in rings: groups of each bank by edge (a group
  // once an edge), and each channel's acknowledgments in order with the running count of its group's samples
  localparam int LOAD_EDGES = 1024;
  localparam int OTHER_GROUPS = 31;
  int       bank_groups [8][2 * LOAD_EDGES];
  longint   bank_edge [8][2 * LOAD_EDGES];
  longint   channel_edge [8][LOAD_EDGES];
  bit [7:0] channel_group [8][LOAD_EDGES];
  longint   channel_units [8][LOAD_EDGES];
  longint   channel_acks [8];
  longint   group_units [256];
  longint   group_edge [256];

  // load of each bank over the window before a watched acknowledgment, by edge from its start
  int load_excess [8][LOAD_EDGES + 1];
  int load_lowest [8][LOAD_EDGES + 1];
  int load_highest [8][LOAD_EDGES + 1];

  // line writes of the lines that a directed test counts, and the bound on a complete line's delay from its last
  // flit while that test has every channel ready
  int         counted_writes [bit [35:0]];
  bit [63:0]  counted_first [bit [35:0]];
  int         complete_limit;
  longint     complete_checked;
  longint     complete_worst;

  // +trace_line=ADDR prints every piece and line write of one line address
  bit [33:0] trace_line;
  bit        tracing;

  // statistics
  longint stores_passed;
  longint stores_dropped;
  longint pieces_made;
  longint line_writes;
  longint pieces_written;
  longint merged_writes;
  longint notifications;
  longint dropped_optional;

  initial begin
    cycle = 0;
    errors = 0;
    pending_definite = 0;
    next_write_id = 0;
    sink_busy_cycle = -100;
    group_access_open = 0;
    group_access_cycle = -100;
    latency_checked = 0;
    latency_worst = 0;
    for (int k = 0; k < CONTENTION_REASONS; k++) begin
      latency_dropped[k] = 0;
    end
    stores_passed = 0;
    stores_dropped = 0;
    pieces_made = 0;
    line_writes = 0;
    pieces_written = 0;
    merged_writes = 0;
    notifications = 0;
    dropped_optional = 0;
    complete_limit = 0;
    complete_checked = 0;
    complete_worst = 0;
    tracing = $value$plusargs("trace_line=%h", trace_line) != 0;
    for (int p = 0; p < 4; p++) begin
      accepted[p] = 0;
      busy[p] = 0;
      drop_min[p] = 0;
      drop_max[p] = 0;
      for (int s = 0; s < 256; s++) begin
        table_ref[p][s] = '{base: 0, size: 0, writable: 0, valid: 0};
        either_on[p][s] = 0;
      end
    end
    clear_count_model();
    for (int g = 0; g < 256; g++) begin
      count[g] = 0;
      target[g] = 0;
      armed[g] = 0;
      notify_due[g] = 0;
      created[g] = 0;
      acked[g] = 0;
      used[g] = 0;
      group_write[g] = 0;
      ack_logging[g] = 0;
      history[g].push_back('{cycle: 0, value: 0});
    end
  end

  always @(posedge core_clk) begin
    cycle = cycle + 1;
  end

  always @(posedge core_clk) begin
    #0.2;
    check_watches();
  end

  function automatic void fail(string text);
    errors++;
    if (errors <= 40) begin
      $display("[%0.3f ns] ERROR %s", $realtime, text);
    end
  endfunction

  // segment table and register effects
  function automatic void set_segment(int port, int segment, segment_t entry);
    table_ref[port][segment] = entry;
  endfunction

  function automatic void set_either(int port, int segment, segment_t entry);
    either_entry[port][segment] = entry;
    either_on[port][segment] = 1;
  endfunction

  function automatic void clear_either(int port, int segment);
    either_on[port][segment] = 0;
  endfunction

  function automatic bit passes(segment_t entry, bit [39:0] offset, int length);
    bit [40:0] end_byte;
    end_byte = {1'b0, offset} + 41'(length);
    return length != 0 && length <= 4096 && entry.valid && entry.writable && offset[39:28] == 0 &&
           end_byte <= 41'(entry.size);
  endfunction

  function automatic void write_target(int group, bit [21:0] value, bit arm);
    target[group] = value;
    armed[group] = arm;
    used[group] = 1;
    if (arm && count[group] >= value) begin
      reach(group, 0);
    end
  endfunction

  function automatic void write_count(int group, bit [21:0] value);
    count[group] = value;
    used[group] = 1;
    record(group);
    if (armed[group] && count[group] >= target[group]) begin
      reach(group, 0);
    end
  endfunction

  function automatic void clear_drops(int port);
    drop_min[port] = 0;
    drop_max[port] = 0;
    drop_flits[port].delete();
  endfunction

  // flits as the port took them
  function automatic void accept_flit(int port, bit head, bit [511:0] data);
    accepted[port]++;
    if (head) begin
      if (busy[port]) begin
        fail($sformatf("bench: port %0d sent a head flit with %0d payload flits due", port, due[port]));
      end
      start_store(port, data);
    end else if (busy[port]) begin
      if (dropping[port]) begin
        due[port]--;
        busy[port] = due[port] > 0;
      end else begin
        take_payload(port, data);
      end
    end
  endfunction

  function automatic void start_store(int port, bit [511:0] data);
    bit [7:0] segment;
    bit [39:0] offset;
    int length;
    segment_t entry;
    segment_t other;
    bit pass;

    segment = data[7:0];
    offset = data[47:8];
    length = int'(data[60:48]);
    entry = table_ref[port][segment];
    pass = passes(entry, offset, length);

    // both entries of a racing table write must pass, so that only the line differs
    alternative[port] = 0;
    if (pass && either_on[port][segment]) begin
      other = either_entry[port][segment];
      if (!passes(other, offset, length)) begin
        fail($sformatf("bench: port %0d segment %0d races an entry that drops the store", port, segment));
      end
      alternative[port] = other.base != entry.base;
      alternative_shift[port] = other.base - entry.base;
    end

    due[port] = payload_flits(length);
    busy[port] = due[port] > 0;
    dropping[port] = !pass;
    if (!pass) begin
      stores_dropped++;
      drop_min[port]++;
      drop_max[port]++;
      drop_flits[port].push_back(accepted[port]);
      while (drop_flits[port].size() > 0 && drop_flits[port][0] < accepted[port] - longint'(UNFORMED_FLITS)) begin
        void'(drop_flits[port].pop_front());
      end
      return;
    end

    stores_passed++;
    first_line[port] = entry.base + 34'(offset[39:6]);
    start_byte[port] = int'(offset[5:0]);
    store_length[port] = length;
    store_group[port] = data[68:61];
    flit_index[port] = 0;
    carry_data[port] = 0;
    carry_enables[port] = 0;
    store_pieces[port] = 0;
    expected_pieces[port] = pieces_of(offset, length);
  endfunction

  // rotate one payload flit into line pieces
  function automatic void take_payload(int port, bit [511:0] data);
    int f;
    int shift;
    bit [63:0] flit_enables;
    bit [511:0] masked;
    bit [63:0] enables;
    bit [511:0] line_data;

    f = flit_index[port];
    shift = start_byte[port];
    flit_enables = low_bytes(store_length[port] - 64 * f);
    masked = data & byte_mask(flit_enables);

    enables = carry_enables[port] | (flit_enables << shift);
    line_data = carry_data[port] | (masked << (8 * shift));
    if (enables != 0) begin
      make_piece(port, f, enables, line_data);
    end
    carry_enables[port] = 0;
    carry_data[port] = 0;
    if (shift != 0) begin
      carry_enables[port] = flit_enables >> (64 - shift);
      carry_data[port] = masked >> (8 * (64 - shift));
    end

    due[port]--;
    flit_index[port]++;
    if (due[port] == 0) begin
      if (carry_enables[port] != 0) begin
        make_piece(port, f + 1, carry_enables[port], carry_data[port]);
      end
      busy[port] = 0;
      if (store_pieces[port] != expected_pieces[port]) begin
        fail($sformatf("bench: port %0d store made %0d pieces, expected %0d", port, store_pieces[port],
                       expected_pieces[port]));
      end
    end
  endfunction

  function automatic void make_piece(int port, int relative, bit [63:0] enables, bit [511:0] data);
    bit [33:0] line;
    bit [35:0] key;
    piece_t piece;
    bit [7:0] group;

    line = first_line[port] + 34'(relative);
    key = {2'(port), line};
    group = store_group[port];
    piece.mask = byte_mask(enables);
    piece.data = data & piece.mask;
    piece.enables = enables;
    piece.group = group;
    piece.optional = 0;
    piece.flit_number = accepted[port];
    piece.cycle = cycle;
    pending[key].push_back(piece);
    pending_definite++;
    if (tracing && line == trace_line) begin
      $display("[%0.3f ns] trace: port %0d piece group %0d enables %016h data %0h", $realtime, port, group, enables,
               piece.data);
    end

    if (!image_value.exists(key)) begin
      image_value[key] = 0;
      image_written[key] = 0;
      image_loose[key] = 0;
    end
    image_value[key] = (image_value[key] & ~piece.mask) | piece.data;
    image_written[key] |= enables;
    image_loose[key] &= ~enables;
    image_lines[line] = 1;
    if (alternative[port]) begin
      add_alternate(key, {2'(port), line + alternative_shift[port]}, enables);
    end

    created[group]++;
    used[group] = 1;
    store_pieces[port]++;
    pieces_made++;
  endfunction

  // bytes that may land on either line are judged at the transfer, not in the final image
  function automatic void add_alternate(bit [35:0] key, bit [35:0] other, bit [63:0] enables);
    if (!image_value.exists(other)) begin
      image_value[other] = 0;
      image_written[other] = 0;
      image_loose[other] = 0;
    end
    image_loose[key] |= enables;
    image_loose[other] |= enables;
    image_lines[other[33:0]] = 1;
    alternate[key] = other;
    alternate[other] = key;
  endfunction

  function automatic void drop_alternate(bit [35:0] key);
    if (alternate.exists(key)) begin
      alternate.delete(alternate[key]);
      alternate.delete(key);
    end
  endfunction

  // first run of pending pieces from start, after optional pieces the port dropped, that gives this line write
  function automatic bit find_run(bit [35:0] key, int start, bit [7:0] group, bit [511:0] data, bit [63:0] enables,
                                  bit [511:0] mask, output int skip, output int taken);
    int size;
    int optional_lead;
    bit [63:0] union_enables;
    bit [511:0] merged;

    skip = 0;
    taken = 0;
    size = pending[key].size();
    optional_lead = start;
    while (optional_lead < size && pending[key][optional_lead].optional) begin
      optional_lead++;
    end
    for (int first = start; first <= optional_lead && first < size; first++) begin
      union_enables = 0;
      merged = 0;
      for (int k = first; k < size && k - first < 127; k++) begin
        if (pending[key][k].group != group) begin
          break;
        end
        // a line write never holds pieces from both sides of a receive reset, because its entry closes after 16
        // cycles without a merge, so a run that starts on pieces the reset may have discarded ends before the next one
        if (first < optional_lead && k == optional_lead) begin
          break;
        end
        union_enables |= pending[key][k].enables;
        merged = (merged & ~pending[key][k].mask) | pending[key][k].data;
        if ((union_enables & ~enables) != 0) begin
          break;
        end
        if (union_enables == enables && ((merged ^ data) & mask) == 0) begin
          skip = first - start;
          taken = k - first + 1;
          return 1;
        end
      end
    end
    return 0;
  endfunction

  // the pending piece at index would leave an earlier line write unchanged
  function automatic bit fits(bit [35:0] key, int index, last_write_t write);
    piece_t piece;
    if (!pending.exists(key) || index >= pending[key].size()) begin
      return 0;
    end
    piece = pending[key][index];
    return piece.group == write.group && (piece.enables & ~write.enables) == 0 &&
           ((piece.data ^ write.data) & piece.mask) == 0;
  endfunction

  function automatic void pop_pieces(bit [35:0] key, int count);
    for (int n = 0; n < count; n++) begin
      if (!pending[key][0].optional) begin
        pending_definite--;
      end
      void'(pending[key].pop_front());
    end
    if (pending[key].size() == 0) begin
      pending.delete(key);
    end
  endfunction

  function automatic void take_run(int channel, bit [35:0] key, int skip, int taken, bit [7:0] group,
                                   bit [511:0] data, bit [63:0] enables);
    last_write_t write;
    bit [63:0] so_far;
    if (counted_writes.exists(key)) begin
      count_write(key, pending[key][skip + taken - 1].cycle, enables);
    end

    // a complete line leaves, so no later piece joins it
    so_far = 0;
    for (int k = skip; k < skip + taken - 1; k++) begin
      so_far |= pending[key][k].enables;
      if (so_far == '1) begin
        fail($sformatf("channel %0d line 0x%09h: %0d pieces merged after the line was complete", channel, key[33:0],
                       skip + taken - 1 - k));
        break;
      end
    end
    for (int n = 0; n < skip; n++) begin
      void'(pending[key].pop_front());
      dropped_optional++;
    end
    pop_pieces(key, taken);
    next_write_id++;
    outstanding[channel].push_back('{id: next_write_id, group: group, pieces: taken});
    line_writes++;
    pieces_written += longint'(taken);
    if (taken > 1) begin
      merged_writes++;
    end
    write = '{id: next_write_id, channel: channel, group: group, enables: enables, data: data & byte_mask(enables),
              ambiguous: 0};
    write.ambiguous = fits(key, 0, write);
    last_write[key] = write;
  endfunction

  function automatic void count_write(bit [35:0] key, longint last_flit, bit [63:0] enables);
    longint delay;
    if (counted_writes[key] == 0) begin
      counted_first[key] = enables;
    end
    counted_writes[key]++;
    if (complete_limit > 0 && enables == '1) begin
      delay = cycle - last_flit;
      complete_checked++;
      if (delay > complete_worst) begin
        complete_worst = delay;
      end
      if (delay > longint'(complete_limit)) begin
        fail($sformatf("port %0d line 0x%09h left %0d core cycles after the flit that completed it", key[35:34],
                       key[33:0], delay));
      end
    end
  endfunction

  function automatic void count_line(bit [35:0] key);
    counted_writes[key] = 0;
    counted_first[key] = 0;
  endfunction

  // the shortest run matched an earlier line write, and the design had merged more pieces into it
  function automatic void grow(bit [35:0] key, int extra);
    last_write_t write;
    bit found;
    write = last_write[key];
    pop_pieces(key, extra);
    pieces_written += longint'(extra);
    found = 0;
    foreach (outstanding[write.channel][k]) begin
      if (outstanding[write.channel][k].id == write.id) begin
        outstanding[write.channel][k].pieces += extra;
        found = 1;
      end
    end
    if (!found) begin
      add_count(int'(write.group), extra, 0);
    end
    last_write[key].ambiguous = fits(key, 0, write);
  endfunction

  function automatic void settle(int group);
    int extra;
    foreach (last_write[key]) begin
      if (last_write[key].ambiguous && (group < 0 || int'(last_write[key].group) == group)) begin
        extra = 0;
        while (fits(key, extra, last_write[key])) begin
          extra++;
        end
        if (extra > 0) begin
          grow(key, extra);
        end
      end
    end
  endfunction

  // a line write taken by a bank must be the next run of pieces of one port for that line
  function automatic int transfer(int channel, bit [33:0] line, bit [7:0] group, bit [511:0] data,
                                  bit [63:0] enables);
    bit [511:0] mask;
    bit [35:0] key;
    int skip;
    int taken;

    if (tracing && line == trace_line) begin
      $display("[%0.3f ns] trace: channel %0d line write group %0d enables %016h data %0h", $realtime, channel,
               group, enables, data & byte_mask(enables));
    end
    if (line[2:0] != 3'(channel)) begin
      fail($sformatf("channel %0d carries line 0x%09h", channel, line));
    end
    if (enables == 0) begin
      fail($sformatf("channel %0d line 0x%09h has no byte enabled", channel, line));
    end
    mask = byte_mask(enables);

    for (int port = 0; port < 4; port++) begin
      key = {2'(port), line};
      if (pending.exists(key) && find_run(key, 0, group, data, enables, mask, skip, taken)) begin
        drop_alternate(key);
        take_run(channel, key, skip, taken, group, data, enables);
        return taken;
      end
    end

    // a store that saw the other entry of a racing table write
    for (int port = 0; port < 4; port++) begin
      key = {2'(port), line};
      if (!alternate.exists(key)) begin
        continue;
      end
      key = alternate[key];
      if (pending.exists(key) && find_run(key, 0, group, data, enables, mask, skip, taken)) begin
        drop_alternate(key);
        take_run(channel, key, skip, taken, group, data, enables);
        return taken;
      end
    end

    // equal bytes can hide a merge from the shortest match of the write before
    for (int port = 0; port < 4; port++) begin
      key = {2'(port), line};
      if (!pending.exists(key) || !last_write.exists(key) || !last_write[key].ambiguous) begin
        continue;
      end
      for (int extra = 1; fits(key, extra - 1, last_write[key]); extra++) begin
        if (find_run(key, extra, group, data, enables, mask, skip, taken)) begin
          grow(key, extra);
          void'(find_run(key, 0, group, data, enables, mask, skip, taken));
          take_run(channel, key, skip, taken, group, data, enables);
          return taken;
        end
      end
    end

    fail($sformatf("channel %0d line 0x%09h group %0d enables %016h is no run of pending pieces", channel, line,
                   group, enables));
    for (int port = 0; port < 4; port++) begin
      key = {2'(port), line};
      if (pending.exists(key)) begin
        for (int k = 0; k < pending[key].size() && k < 4; k++) begin
          $display("    port %0d pending piece %0d: group %0d enables %016h%s", port, k, pending[key][k].group,
                   pending[key][k].enables, pending[key][k].optional ? " (optional)" : "");
        end
      end
    end
    outstanding[channel].push_back('{id: 0, group: group, pieces: 0});
    return 0;
  endfunction

  // acknowledgments and counts
  function automatic void ack(int channel, longint edge_cycle);
    line_write_t write;
    if (outstanding[channel].size() == 0) begin
      fail($sformatf("bench: acknowledgment on channel %0d with no line outstanding", channel));
      return;
    end
    write = outstanding[channel].pop_front();
    log_sample(channel, write.group, edge_cycle);
    add_count(int'(write.group), write.pieces, edge_cycle, channel);
  endfunction

  function automatic void add_count(int group, int pieces, longint edge_cycle, int channel = -1);
    int bank;
    bank = group % 8;
    if (edge_cycle != 0) begin
      foreach (watches[w]) begin
        if (!watches[w].done && watches[w].group[2:0] == 3'(bank) && edge_cycle >= watches[w].start &&
            edge_cycle <= watches[w].start + CONTENTION_AFTER) begin
          watches[w].contention[CONTENTION_BANK] = 1;
        end
      end
    end

    count[group] = count[group] + 22'(pieces);
    acked[group] += longint'(pieces);
    foreach (count_options[group][k]) begin
      count_options[group][k] += 22'(pieces);
    end
    if (ack_logging[group] && edge_cycle != 0) begin
      ack_log[group].push_back('{cycle: edge_cycle, value: 22'(pieces)});
      if (ack_log[group].size() > 512) begin
        void'(ack_log[group].pop_front());
      end
    end
    record(group);
    if (armed[group] && count[group] >= target[group]) begin
      reach(group, edge_cycle, channel);
      if (edge_cycle != 0 && bank_ack_cycle[bank] == edge_cycle) begin
        watches[$].contention[CONTENTION_BANK] = 1;
      end
    end
    if (edge_cycle != 0) begin
      bank_ack_cycle[bank] = edge_cycle;
    end
  endfunction

  // The acknowledgment is seen in the cycle before the edge that samples it, so the earlier cycles of its window are
  // looked up here and the later ones are marked as they come.
  function automatic void reach(int group, longint edge_cycle, int channel = -1);
    watch_t watch;
    armed[group] = 0;
    notify_due[group]++;
    if (edge_cycle == 0) begin
      return;
    end
    watch = '{group: 8'(group), channel: channel, start: edge_cycle, contention: 0, done: 0, late: 0};
    watch.contention[CONTENTION_SINK] = notify_due[group] > 1 || sink_busy_cycle >= edge_cycle - CONTENTION_BEFORE;
    watch.contention[CONTENTION_ACCESS] = group_access_open > 0 ||
                                          group_access_cycle >= edge_cycle - CONTENTION_BEFORE;
    // a write of the group's row that is still on its way may arm the group after this acknowledgment, and the
    // notification then follows the write
    watch.contention[CONTENTION_WRITE] = group_write[group];
    watch.contention[CONTENTION_WAITING] = channel >= 0 && waiting_before(watch);
    watches.push_back(watch);
  endfunction

  function automatic void record(int group);
    history[group].push_back('{cycle: cycle, value: count[group]});
    if (history[group].size() > 64) begin
      void'(history[group].pop_front());
    end
  endfunction

  function automatic void clear_count_model();
    for (int c = 0; c < 8; c++) begin
      channel_acks[c] = 0;
      for (int k = 0; k < 2 * LOAD_EDGES; k++) begin
        bank_edge[c][k] = -1;
      end
      bank_ack_cycle[c] = -100;
    end
    for (int g = 0; g < 256; g++) begin
      group_units[g] = 0;
      group_edge[g] = -1;
    end
  endfunction

  function automatic void log_sample(int channel, bit [7:0] group, longint edge_cycle);
    int bank;
    int slot;
    bank = int'(group[2:0]);
    if (group_edge[group] != edge_cycle) begin
      group_edge[group] = edge_cycle;
      group_units[group]++;
      slot = int'(edge_cycle % (2 * LOAD_EDGES));
      if (bank_edge[bank][slot] != edge_cycle) begin
        bank_edge[bank][slot] = edge_cycle;
        bank_groups[bank][slot] = 0;
      end
      bank_groups[bank][slot]++;
    end
    slot = int'(channel_acks[channel] % LOAD_EDGES);
    channel_edge[channel][slot] = edge_cycle;
    channel_group[channel][slot] = group;
    channel_units[channel][slot] = group_units[group];
    channel_acks[channel]++;
  endfunction

  // An earlier acknowledgment counts as waiting if it may be counted at s + 2 or later, because the shortest case
  // needs that edge: two groups of a bank sampled at s - 1, the second counted at s + 2 and one of the bank sampled at
  // s counted at s + 3. One of bank b sampled at e may wait for its bank until an edge end + 2 (end at most s) if the
  // k edges before end sampled more than k groups of b for some k of end - e or more, counting a group once an
  // edge. Each edge in between must count another group, and a count takes every acknowledgment of its group, so the
  // bank's 31 other groups and the groups sampled after e must also cover end - e edges. An acknowledgment held back
  // on its channel is counted at least an edge after the one before it.
  function automatic bit waiting_before(watch_t watch);
    longint first;
    longint sampled;
    longint index;
    int slot;
    int offset;
    int bank;
    bit [7:0] group;
    int threshold;
    int low;
    int high;
    int middle;
    longint others;
    longint bank_latest;
    longint latest;

    // excess of each bank's samples over the edges, with its lowest value up to and highest value from each edge
    first = watch.start - LOAD_EDGES;
    for (int b = 0; b < 8; b++) begin
      load_excess[b][0] = 0;
      for (int k = 1; k <= LOAD_EDGES; k++) begin
        sampled = first + longint'(k) - 1;
        load_excess[b][k] = load_excess[b][k - 1] - 1;
        if (sampled >= 0) begin
          slot = int'(sampled % (2 * LOAD_EDGES));
          if (bank_edge[b][slot] == sampled) begin
            load_excess[b][k] += bank_groups[b][slot];
          end
        end
      end
      load_lowest[b][0] = load_excess[b][0];
      for (int k = 1; k <= LOAD_EDGES; k++) begin
        load_lowest[b][k] = load_excess[b][k] < load_lowest[b][k - 1] ? load_excess[b][k] : load_lowest[b][k - 1];
      end
      load_highest[b][LOAD_EDGES] = load_excess[b][LOAD_EDGES];
      for (int k = LOAD_EDGES - 1; k >= 0; k--) begin
        load_highest[b][k] = load_excess[b][k] > load_highest[b][k + 1] ? load_excess[b][k] : load_highest[b][k + 1];
      end
    end

    // latest sampled at which each acknowledgment may be counted, in the order of its channel
    for (int c = 0; c < 8; c++) begin
      latest = first;
      index = channel_acks[c] > longint'(LOAD_EDGES) ? channel_acks[c] - longint'(LOAD_EDGES) : 0;
      for (; index < channel_acks[c]; index++) begin
        slot = int'(index % LOAD_EDGES);
        sampled = channel_edge[c][slot];
        if (sampled < first) begin
          continue;
        end
        if (sampled >= watch.start) begin
          break;
        end
        offset = int'(sampled - first);
        group = channel_group[c][slot];
        bank = int'(group[2:0]);

        // samples of the bank's other groups after this one
        others = longint'(load_excess[bank][LOAD_EDGES] - load_excess[bank][offset + 1] + LOAD_EDGES - offset - 1) -
                 (group_units[group] - channel_units[c][slot]);
        if (group_edge[group] >= watch.start) begin
          others++;
        end

        threshold = load_lowest[bank][offset] + 1;
        if (load_excess[bank][offset + 1] - OTHER_GROUPS + 1 > threshold) begin
          threshold = load_excess[bank][offset + 1] - OTHER_GROUPS + 1;
        end
        bank_latest = sampled + 2;
        if (load_highest[bank][0] >= threshold) begin
          low = 0;
          high = LOAD_EDGES;
          while (low < high) begin
            middle = (low + high + 1) / 2;
            if (load_highest[bank][middle] >= threshold) begin
              low = middle;
            end else begin
              high = middle - 1;
            end
          end
          if (low > offset) begin
            bank_latest = first + longint'(low) + 2;
          end
        end
        if (bank_latest > sampled + longint'(OTHER_GROUPS) + others + 2) begin
          bank_latest = sampled + longint'(OTHER_GROUPS) + others + 2;
        end
        latest = latest + 1 > bank_latest ? latest + 1 : bank_latest;
        if (latest >= watch.start + 2 && (c == watch.channel || bank == int'(watch.group[2:0]))) begin
          return 1;
        end
      end
    end
    return 0;
  endfunction

  // register accesses to the group rows, from the address phase to the fabric edge that ends the data phase
  function automatic void group_access(bit [31:0] address, bit begin_access);
    if (address[13:11] != 3'b100) begin
      return;
    end
    if (begin_access) begin
      group_access_open++;
      mark_access(cycle);
    end else begin
      group_access_open--;
      mark_access(cycle + 1);
    end
  endfunction

  function automatic void mark_access(longint access_cycle);
    if (access_cycle > group_access_cycle) begin
      group_access_cycle = access_cycle;
    end
    foreach (watches[w]) begin
      if (!watches[w].done && access_cycle >= watches[w].start - CONTENTION_BEFORE &&
          access_cycle <= watches[w].start + CONTENTION_AFTER) begin
        watches[w].contention[CONTENTION_ACCESS] = 1;
      end
    end
  endfunction

  // notifications
  function automatic void notify_offer(int group, longint offer_cycle);
    longint latency;

    if (notify_due[group] == 0) begin
      settle(group);
    end
    if (notify_due[group] == 0) begin
      fail($sformatf("notification of group %0d with no target reached (count %0d target %0d armed %0d)", group,
                     count[group], target[group], armed[group]));
    end
    foreach (watches[w]) begin
      if (watches[w].done || watches[w].group != 8'(group)) begin
        continue;
      end
      latency = offer_cycle - watches[w].start;
      if (watches[w].late) begin
        $display("    the notification of group %0d came %0d core cycles after its acknowledgment", group, latency);
      end else if (watches[w].contention == 0) begin
        latency_checked++;
        if (latency > latency_worst) begin
          latency_worst = latency;
        end
        assert (latency <= NOTIFY_CYCLES)
        else fail($sformatf("notification of group %0d came %0d core cycles after its acknowledgment", group,
                            latency));
      end
      finish_watch(w);
      break;
    end
  endfunction

  function automatic void finish_watch(int w);
    watches[w].done = 1;
    for (int k = 0; k < CONTENTION_REASONS; k++) begin
      if (watches[w].contention[k]) begin
        latency_dropped[k]++;
      end
    end
  endfunction

  function automatic void notify_taken(int group);
    notifications++;
    if (notify_due[group] > 0) begin
      notify_due[group]--;
    end
  endfunction

  // a notification still offered in a cycle of the window is another one, because a watch ends at its own offer
  function automatic void sink_status(longint status_cycle, bit valid, bit [7:0] group, bit ready);
    if (!valid && ready) begin
      return;
    end
    sink_busy_cycle = status_cycle;
    foreach (watches[w]) begin
      if (!watches[w].done && status_cycle >= watches[w].start - CONTENTION_BEFORE &&
          status_cycle <= watches[w].start + CONTENTION_AFTER) begin
        watches[w].contention[CONTENTION_SINK] = 1;
      end
    end
  endfunction

  function automatic void check_watches();
    if (group_access_open > 0) begin
      mark_access(cycle);
    end
    foreach (watches[w]) begin
      if (!watches[w].done && !watches[w].late && cycle > watches[w].start + NOTIFY_CYCLES) begin
        if (watches[w].contention == 0) begin
          fail($sformatf("no notification of group %0d within %0d core cycles of its acknowledgment on channel %0d at cycle %0d",
                         watches[w].group, NOTIFY_CYCLES, watches[w].channel, watches[w].start));
          watches[w].late = 1;
        end else begin
          finish_watch(w);
        end
      end
      if (watches[w].late && cycle >= watches[w].start + 200) begin
        watches[w].done = 1;
      end
    end
    while (watches.size() > 0 && watches[0].done) begin
      void'(watches.pop_front());
    end
  endfunction

  // count writes racing acknowledgments of a disarmed group
  function automatic void begin_count_write(int group, bit [21:0] value);
    race_start[group] = cycle;
    race_value[group] = value;
    used[group] = 1;
  endfunction

  // an acknowledgment sampled up to 16 core cycles before the write started is taken to land on either side of it
  function automatic void end_count_write(int group);
    bit [21:0] option;
    bit known;
    count_options[group].delete();
    option = race_value[group];
    count_options[group].push_back(option);
    for (int k = ack_log[group].size() - 1; k >= 0; k--) begin
      if (ack_log[group][k].cycle < race_start[group] - 16) begin
        break;
      end
      option += ack_log[group][k].value;
      known = 0;
      foreach (count_options[group][j]) begin
        if (count_options[group][j] == option) begin
          known = 1;
        end
      end
      if (!known) begin
        count_options[group].push_back(option);
      end
    end
    count[group] = count_options[group][0];
    record(group);
  endfunction

  function automatic void resolve_count(int group, bit [31:0] value);
    bit match;
    match = 0;
    foreach (count_options[group][k]) begin
      if (count_options[group][k] == value[21:0]) begin
        match = 1;
      end
    end
    if (!match || value[31:22] != 0) begin
      fail($sformatf("GROUP_COUNT(%0d) reads %0d after a racing count write of %0d, %0d counts allowed",
                     group, value, race_value[group], count_options[group].size()));
    end
    count_options[group].delete();
    count[group] = value[21:0];
    record(group);
  endfunction

  // core cycles in a window with an acknowledgment of the group
  function automatic int ack_cycles(int group, longint first, longint last);
    int found;
    longint seen;
    found = 0;
    seen = -1;
    foreach (ack_log[group][k]) begin
      if (ack_log[group][k].cycle >= first && ack_log[group][k].cycle <= last) begin
        if (ack_log[group][k].cycle != seen) begin
          found++;
        end
        seen = ack_log[group][k].cycle;
      end
    end
    return found;
  endfunction

  // register reads
  function automatic void check_count_read(int group, bit [31:0] value, longint start_cycle);
    bit match;
    if (value[31:22] != 0) begin
      fail($sformatf("GROUP_COUNT(%0d) reads 0x%08h with unused bits set", group, value));
    end
    match = 0;
    for (int k = history[group].size() - 1; k >= 0; k--) begin
      if (history[group][k].value == value[21:0]) begin
        match = 1;
      end
      if (history[group][k].cycle < start_cycle - 24) begin
        break;
      end
    end
    if (!match) begin
      fail($sformatf("GROUP_COUNT(%0d) reads %0d, expected %0d", group, value[21:0], count[group]));
    end
  endfunction

  function automatic void check_target_read(int group, bit [31:0] value);
    if (value != {armed[group], 9'b0, target[group]}) begin
      fail($sformatf("GROUP_TARGET(%0d) reads 0x%08h, expected 0x%08h", group, value,
                     {armed[group], 9'b0, target[group]}));
    end
  endfunction

  function automatic void check_drop_read(int port, bit [31:0] value);
    if (longint'(value) < drop_min[port] || longint'(value) > drop_max[port]) begin
      if (drop_min[port] == drop_max[port]) begin
        fail($sformatf("DROP_COUNT(%0d) reads %0d, expected %0d", port, value, drop_min[port]));
      end else begin
        fail($sformatf("DROP_COUNT(%0d) reads %0d, expected %0d to %0d", port, value, drop_min[port],
                       drop_max[port]));
      end
    end
  endfunction

  // resets
  function automatic void core_reset();
    piece_t pieces [$];
    foreach (pending[key]) begin
      pieces = pending[key];
      foreach (pieces[k]) begin
        image_loose[key] |= pieces[k].enables;
      end
    end
    pending.delete();
    pending_definite = 0;
    last_write.delete();
    alternate.delete();
    for (int c = 0; c < 8; c++) begin
      outstanding[c].delete();
    end
    clear_count_model();
    for (int p = 0; p < 4; p++) begin
      busy[p] = 0;
      clear_drops(p);
      for (int s = 0; s < 256; s++) begin
        table_ref[p][s] = '{base: 0, size: 0, writable: 0, valid: 0};
        either_on[p][s] = 0;
      end
    end
    for (int g = 0; g < 256; g++) begin
      count[g] = 0;
      target[g] = 0;
      armed[g] = 0;
      notify_due[g] = 0;
      created[g] = 0;
      acked[g] = 0;
      count_options[g].delete();
      record(g);
    end
    watches.delete();
  endfunction

  function automatic void link_reset(int port);
    longint formed;
    int uncertain;
    piece_t pieces [$];

    formed = accepted[port] - longint'(UNFORMED_FLITS);
    foreach (pending[key]) begin
      if (int'(key[35:34]) == port) begin
        pieces = pending[key];
        foreach (pieces[k]) begin
          if (!pieces[k].optional && pieces[k].flit_number > formed) begin
            pieces[k].optional = 1;
            pending_definite--;
            image_loose[key] |= pieces[k].enables;
          end
        end
        pending[key] = pieces;
      end
    end
    busy[port] = 0;

    uncertain = 0;
    foreach (drop_flits[port][k]) begin
      if (drop_flits[port][k] > formed) begin
        uncertain++;
      end
    end
    drop_min[port] -= longint'(uncertain);
    drop_flits[port].delete();
  endfunction

  // state at the end of a run
  function automatic bit quiet();
    if (pending_definite != 0) begin
      return 0;
    end
    for (int c = 0; c < 8; c++) begin
      if (outstanding[c].size() != 0) begin
        return 0;
      end
    end
    for (int g = 0; g < 256; g++) begin
      if (notify_due[g] != 0) begin
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic void report_outstanding();
    int shown;
    piece_t pieces [$];
    shown = 0;
    foreach (pending[key]) begin
      pieces = pending[key];
      foreach (pieces[k]) begin
        if (!pieces[k].optional && shown < 8) begin
          fail($sformatf("port %0d line 0x%09h group %0d piece never written", key[35:34], key[33:0],
                         pieces[k].group));
          shown++;
        end
      end
    end
    for (int c = 0; c < 8; c++) begin
      if (outstanding[c].size() != 0) begin
        fail($sformatf("bench: channel %0d has %0d lines unacknowledged", c, outstanding[c].size()));
      end
    end
    for (int g = 0; g < 256; g++) begin
      if (notify_due[g] != 0) begin
        fail($sformatf("group %0d reached its target (count %0d target %0d) but was not notified", g, count[g],
                       target[g]));
      end
    end
  endfunction

  function automatic void forget_optional();
    bit [35:0] keys [$];
    foreach (pending[key]) begin
      keys.push_back(key);
    end
    foreach (keys[k]) begin
      dropped_optional += longint'(pending[keys[k]].size());
      pending.delete(keys[k]);
    end
  endfunction

  // final memory image, one line of a bank
  function automatic void check_line(bit [33:0] line, bit [511:0] data, bit [63:0] written);
    bit [35:0] key;
    bit loose;
    bit any;
    bit match;
    bit [7:0] value;
    int reported;

    image_visited[line] = 1;
    reported = 0;
    for (int k = 0; k < 64; k++) begin
      loose = 0;
      any = 0;
      match = 0;
      value = data[8*k +: 8];
      for (int p = 0; p < 4; p++) begin
        key = {2'(p), line};
        if (!image_value.exists(key)) begin
          continue;
        end
        if (image_loose[key][k]) begin
          loose = 1;
        end else if (image_written[key][k]) begin
          any = 1;
          if (image_value[key][8*k +: 8] == value) begin
            match = 1;
          end
        end
      end
      if (loose || reported > 0) begin
        continue;
      end
      if (!any && written[k]) begin
        fail($sformatf("memory line 0x%09h byte %0d written by no store", line, k));
        reported++;
      end else if (any && !written[k]) begin
        fail($sformatf("memory line 0x%09h byte %0d never written", line, k));
        reported++;
      end else if (any && !match) begin
        fail($sformatf("memory line 0x%09h byte %0d holds 0x%02h, the last store of no port", line, k, value));
        reported++;
      end
    end
  endfunction

  function automatic void check_unvisited();
    bit [35:0] key;
    int shown;
    shown = 0;
    foreach (image_lines[line]) begin
      if (!image_visited.exists(line)) begin
        for (int p = 0; p < 4; p++) begin
          key = {2'(p), line};
          if (image_value.exists(key) && (image_written[key] & ~image_loose[key]) != 0 && shown < 8) begin
            fail($sformatf("memory line 0x%09h never written (port %0d)", line, p));
            shown++;
          end
        end
      end
    end
  endfunction

endmodule
