module rsl_tb_link
  import rsl_tb_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic         clk_full,
  input  logic         clk_half,
  input  logic         link_rst_n,
  input  logic         core_rst_n,
  output logic         rate_half,
  output logic         flit_valid,
  output logic         flit_head,
  output logic [511:0] flit_data,
  input  logic         credit,
  input  logic         credit_ready,
  input  logic         credit_half,
  input  traffic_t     traffic,
  input  logic         rate_request,
  input  int unsigned  seed
);

  store_t queue [$];
  store_t current;
  bit busy;
  int next_flit;
  int flit_total;

  int credits;
  bit ready_seen;
  bit rate_now;
  bit switching;
  realtime switch_start;
  realtime switch_longest;

  bit half_edge;
  bit sent;
  bit reset_hit;
  bit release_watch;
  longint release_cycles;

  bit [39:0] sequential_offset;
  int unsigned next_tag;
  bit [63:0] random_state;

  longint rx_cycles;
  longint accepted;
  longint cut_stores;
  longint switches;
  longint ready_rises;
  longint no_credit;
  longint no_store;

  initial begin
    rate_half = 0;
    flit_valid = 0;
    flit_head = 0;
    flit_data = 0;
    busy = 0;
    credits = 0;
    ready_seen = 0;
    rate_now = 0;
    switching = 0;
    switch_longest = 0;
    sent = 0;
    reset_hit = 0;
    release_watch = 0;
    release_cycles = 0;
    sequential_offset = 0;
    next_tag = 0;
    rx_cycles = 0;
    accepted = 0;
    cut_stores = 0;
    switches = 0;
    ready_rises = 0;
    no_credit = 0;
    no_store = 0;
    random_state = 1;
    #0.001;
    random_state = seed_state(seed, 10 + PORT);
    forever begin
      @(posedge clk_full);
      #0.05;
      half_edge = clk_half;
      drive_step();
      @(negedge clk_full);
      sample_step();
    end
  end

  always @(negedge link_rst_n or negedge core_rst_n) begin
    reset_hit = 1;
  end

  always @(posedge link_rst_n) begin
    if (core_rst_n) begin
      release_watch = 1;
      release_cycles = 0;
    end
  end

  function automatic int unsigned draw(int unsigned range);
    random_state = next_state(random_state);
    return range == 0 ? 0 : int'(random_state[63:32] % range);
  endfunction

  function automatic void fail(string text);
    rsl_tb.u_scoreboard.fail($sformatf("link %0d: %s", PORT, text));
  endfunction

  // counts receive cycles from the end of the table clearing after a core reset
  function automatic void watch_ready();
    if (!ready_seen) begin
      release_watch = 1;
      release_cycles = 0;
    end
  endfunction

  // stores
  function automatic void push(store_t store);
    queue.push_back(store);
  endfunction

  function automatic int unsigned new_tag();
    next_tag++;
    return (32'(PORT) << 28) ^ (seed * 32'h01000193) ^ next_tag;
  endfunction

  function automatic store_t generate_store();
    store_t store;
    int unsigned region;
    int unsigned span;
    int unsigned align;
    int unsigned chosen;

    store.stray = 0;
    store.segment = traffic.segment;
    store.group = traffic.group_base + traffic.group_stride * 8'(draw(int'(traffic.group_count)));
    store.tag = new_tag();
    region = int'(traffic.region);
    align = traffic.align == 0 ? 1 : int'(traffic.align);
    case (int'(traffic.profile))
      PROFILE_SEQUENTIAL: begin
        store.length = traffic.length;
        chosen = (int'(traffic.length) + 63) / 64 * 64;
        if (sequential_offset + 40'(traffic.length) > 40'(region)) begin
          sequential_offset = 0;
        end
        store.offset = sequential_offset;
        sequential_offset += 40'(chosen);
      end
      PROFILE_RANDOM: begin
        store.length = 13'(1 + draw(int'(traffic.length)));
        span = region - int'(store.length) + 1;
        chosen = draw(span) / align * align;
        store.offset = 40'(chosen);
      end
      PROFILE_LINES: begin
        store.segment = traffic.segment + 8'(draw(int'(traffic.segments)));
        store.length = traffic.length;
        store.offset = 40'(draw(region / align)) * 40'(align);
      end
      default: begin
        store.length = traffic.length;
        span = region - int'(store.length) + 1;
        chosen = draw(span) / align * align;
        store.offset = 40'(chosen);
      end
    endcase

    // keep every store inside one line of a chosen channel
    if (traffic.lane_lock) begin
      span = 64 - int'(store.length) + 1;
      chosen = (draw(region / 512) * 8 + int'(traffic.lane)) * 64 + draw(span) / align * align;
      store.offset = 40'(chosen);
    end
    return store;
  endfunction

  function automatic bit have_flit();
    if (!busy) begin
      if (queue.size() > 0) begin
        current = queue.pop_front();
      end else if (traffic.enable) begin
        current = generate_store();
      end else begin
        return 0;
      end
      busy = 1;
      next_flit = 0;
      flit_total = current.stray ? 1 : 1 + payload_flits(int'(current.length));
    end
    return 1;
  endfunction

  function automatic bit idle();
    return !busy && queue.size() == 0 && !traffic.enable;
  endfunction

  function automatic longint status(int item);
    case (item)
      LINK_RX_CYCLES: return rx_cycles;
      LINK_ACCEPTED: return accepted;
      LINK_CREDITS: return longint'(credits);
      LINK_IDLE: return longint'(idle());
      LINK_READY: return longint'(ready_seen);
      LINK_SWITCHING: return longint'(switching || rate_now != rate_half);
      LINK_RATE: return longint'(rate_now);
      LINK_CUT: return cut_stores;
      LINK_SWITCHES: return switches;
      LINK_SWITCH_PS: return longint'(switch_longest * 1000.0);
      LINK_NO_CREDIT: return no_credit;
      LINK_NO_STORE: return no_store;
      default: return 0;
    endcase
  endfunction

  // one receive cycle: drive after the edge, sample before the next
  task automatic drive_step();
    bit in_reset;
    in_reset = !link_rst_n || !core_rst_n;
    if (in_reset) begin
      flit_valid = 0;
      sent = 0;
      if (busy) begin
        busy = 0;
        cut_stores++;
      end
      credits = 0;
      ready_seen = 0;
      switching = 0;
      if (!link_rst_n) begin
        rate_half = rate_request;
      end
      return;
    end

    if (rate_now && !half_edge) begin
      return;
    end
    sent = 0;
    if (switching) begin
      flit_valid = 0;
      return;
    end

    // rate switch starts in the cycle after the last flit
    if (rate_request != rate_half && ready_seen) begin
      flit_valid = 0;
      rate_half = rate_request;
      switching = 1;
      switch_start = $realtime;
      switches++;
      return;
    end

    if (ready_seen && credits > 0 && have_flit()) begin
      flit_valid = 1;
      if (current.stray) begin
        flit_head = 0;
        flit_data = payload_flit(current.tag, 0);
      end else if (next_flit == 0) begin
        flit_head = 1;
        flit_data = head_flit(current);
      end else begin
        flit_head = 0;
        flit_data = payload_flit(current.tag, next_flit - 1);
      end
      credits--;
      sent = 1;
    end else begin
      if (credits == 0) begin
        no_credit++;
      end else if (ready_seen) begin
        no_store++;
      end
      flit_valid = 0;
      if (traffic.junk) begin
        flit_head = draw(2) != 0;
        flit_data[31:0] = draw(32'hffffffff);
      end
    end
  endtask

  task automatic sample_step();
    bit in_reset;
    if (credit_half && !half_edge) begin
      return;
    end
    rx_cycles++;
    in_reset = !link_rst_n || !core_rst_n || reset_hit;
    reset_hit = 0;

    if (sent) begin
      sent = 0;
      if (credit_ready && !in_reset) begin
        accepted++;
        rsl_tb.u_scoreboard.accept_flit(PORT, flit_head, flit_data);
        next_flit++;
        if (next_flit == flit_total) begin
          busy = 0;
        end
      end else if (busy) begin
        busy = 0;
        cut_stores++;
      end
    end

    if (in_reset || !credit_ready) begin
      if (ready_seen && !in_reset) begin
        fail("credit_ready fell without a reset");
      end
      ready_seen = 0;
      credits = 0;
    end else begin
      if (!ready_seen) begin
        if (credit_half != rate_half) begin
          fail($sformatf("credit_ready rose with credit_half %0d while rate_half is %0d", credit_half, rate_half));
        end
        if (release_watch && release_cycles > 64) begin
          fail($sformatf("credit_ready rose %0d receive cycles after the reset or the table clearing", release_cycles));
        end
        release_watch = 0;
        ready_seen = 1;
        ready_rises++;
      end
      if (credit) begin
        credits++;
        if (credits > 64) begin
          fail("more than 64 credits returned");
        end
      end
    end
    if (release_watch) begin
      release_cycles++;
    end

    if (credit_half != rate_now) begin
      if (ready_seen && !switching) begin
        fail($sformatf("credit_half changed to %0d with no rate change", credit_half));
      end
      rate_now = credit_half;
    end
    if (switching && credit_half == rate_half) begin
      switching = 0;
      if ($realtime - switch_start > switch_longest) begin
        switch_longest = $realtime - switch_start;
      end
    end
  endtask

endmodule
