`timescale 1ps/1ps

module tb_rx;
  import rsl_pkg::*;

  localparam int FULL_PERIOD = 800;
  localparam int HALF_PERIOD = 1600;
  localparam int NARROWEST = 400;
  localparam int PENDING_EDGES = 4;

  typedef logic [FLIT_BITS:0] flit_t;

  // ports of the receive path
  logic                 lnk_clk_full = 1'b0;
  logic                 lnk_clk_half = 1'b0;
  logic                 lnk_rst_n = 1'b0;
  logic                 lnk_rate_half = 1'b0;
  logic                 lnk_flit_valid = 1'b0;
  logic                 lnk_flit_head = 1'b0;
  logic [FLIT_BITS-1:0] lnk_flit_data = '0;
  logic                 lnk_credit;
  logic                 lnk_credit_ready;
  logic                 lnk_credit_half;
  logic                 core_clk = 1'b0;
  logic                 core_rst_n = 1'b0;
  logic                 tbl_clearing = 1'b1;
  logic                 core_gclk;
  logic                 rx_flush;
  logic                 ing_valid;
  logic                 ing_head;
  logic [FLIT_BITS-1:0] ing_data;
  logic                 ing_ready = 1'b0;
  logic                 rx_clk;
  logic                 rx_gclk;
  logic                 en_full;
  logic                 en_half;

  rx_path dut (.*);

  string test_name;
  int    errors = 0;
  int    half_phase;
  int    core_half_period;

  // adapter state
  int    credits = 0;
  int    receive_edges = 0;
  int    send_percent = 100;
  int    send_budget = 0;
  bit    send_enable = 1'b0;
  bit    switch_request = 1'b0;
  bit    switching = 1'b0;
  int    edges_since_switch = 0;
  int    switches = 0;
  int    starved = 0;
  bit    dropping = 1'b0;
  bit    head_first = 1'b0;
  int    sequence_number = 0;
  int    epoch = 0;
  flit_t expect_now[$];
  flit_t expect_stale[$];

  // sink state
  int    sink_percent = 100;
  int    sink_budget = 1 << 30;
  bit    flush_seen = 1'b0;
  int    taken = 0;
  int    clear_count = 0;

  // gate activity
  int    rx_gclk_edges = 0;
  int    core_gclk_edges = 0;

  // receive clock pulses
  realtime last_rise = 0;
  realtime last_fall = 0;
  bit      rise_seen = 1'b0;
  bit      fall_seen = 1'b0;
  logic    last_rise_half = 1'b0;
  int      rises_in_run = 0;
  realtime reset_at = -1.0e9;

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("ERROR %0t ps: %s", $time, message);
    end
  endtask

  // clocks
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "fifo";
    end
    half_phase = $urandom_range(HALF_PERIOD - 1, 0);
    core_half_period = 339;
    if (test_name == "fifo") begin
      core_half_period = $urandom_range(1000, 200);
    end
    $display("test %s: half-rate phase %0d ps, core period %0d ps", test_name, half_phase, 2 * core_half_period);
    fork
      forever #(FULL_PERIOD / 2) lnk_clk_full = !lnk_clk_full;
      begin
        #(half_phase);
        forever #(HALF_PERIOD / 2) lnk_clk_half = !lnk_clk_half;
      end
      forever #(core_half_period) core_clk = !core_clk;
    join_none
  end

  // table clearing after a core reset, as parse reports it
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      clear_count = 300;
    end else if (clear_count > 0) begin
      clear_count--;
    end
    #20;
    tbl_clearing = clear_count > 0;
  end

  // adapter
  function automatic flit_t next_flit();
    flit_t flit;
    for (int word = 0; word < FLIT_BITS / 32; word++) begin
      flit[word*32 +: 32] = $urandom;
    end
    flit[31:0] = sequence_number;
    flit[39:32] = 8'(epoch);
    flit[FLIT_BITS] = head_first || $urandom_range(3, 0) == 0;
    head_first = 1'b0;
    sequence_number++;
    return flit;
  endfunction

  task automatic adapter_edge();
    logic    ready;
    logic    credit;
    logic    half;
    flit_t   flit;
    realtime edge_time;
    edge_time = $realtime;
    ready = lnk_credit_ready;
    credit = lnk_credit;
    half = lnk_credit_half;
    receive_edges++;
    if (!ready) begin
      credits = 0;
      dropping = 1'b0;
    end else if (credit) begin
      credits++;
    end
    if (credits > INGRESS_DEPTH) begin
      fail($sformatf("adapter holds %0d credits", credits));
    end
    if (switching) begin
      edges_since_switch++;
      if (half == lnk_rate_half) begin
        switching = 1'b0;
      end else if (credit && edges_since_switch > PENDING_EDGES) begin
        fail($sformatf("credit %0d receive edges into a pending switch", edges_since_switch));
      end else if (edges_since_switch > 60) begin
        fail("credit_half did not follow the rate");
        switching = 1'b0;
      end
    end
    #50;
    if (credit && last_rise != edge_time) begin
      fail("credit seen at an edge that did not clock the port");
    end
    if (switch_request && !switching) begin
      lnk_flit_valid = 1'b0;
      lnk_rate_half = !lnk_rate_half;
      switch_request = 1'b0;
      switching = 1'b1;
      edges_since_switch = 0;
      switches++;
    end else if (send_enable && send_budget > 0 && ready && credits > 0 && !switching && half == lnk_rate_half
                 && $urandom_range(99, 0) < send_percent) begin
      flit = next_flit();
      lnk_flit_valid = 1'b1;
      lnk_flit_head = flit[FLIT_BITS];
      lnk_flit_data = flit[FLIT_BITS-1:0];
      credits--;
      send_budget--;
      if (dropping) begin
        expect_stale.push_back(flit);
      end else begin
        expect_now.push_back(flit);
      end
    end else begin
      if (send_enable && send_budget > 0 && ready && credits == 0 && !switching && half == lnk_rate_half) begin
        starved++;
      end
      lnk_flit_valid = 1'b0;
      lnk_flit_head = $urandom_range(1, 0) == 1;
      lnk_flit_data[31:0] = $urandom;
    end
  endtask

  // the adapter runs on the clock that credit_half reports
  always @(posedge lnk_clk_full) begin
    if (!lnk_credit_half) begin
      adapter_edge();
    end
  end

  always @(posedge lnk_clk_half) begin
    if (lnk_credit_half) begin
      adapter_edge();
    end
  end

  // sink
  task automatic check_flit(input flit_t flit);
    if (expect_now.size() > 0 && flit == expect_now[0]) begin
      void'(expect_now.pop_front());
      taken++;
    end else if (!flush_seen && expect_stale.size() > 0 && flit == expect_stale[0]) begin
      void'(expect_stale.pop_front());
    end else begin
      fail($sformatf("unexpected flit epoch %0d sequence %0d head %0d (next expected %0d)", flit[39:32], flit[31:0],
                     flit[FLIT_BITS], expect_now.size() > 0 ? int'(expect_now[0][31:0]) : -1));
    end
  endtask

  always @(posedge core_gclk) begin
    core_gclk_edges++;
    if (ing_valid && ing_ready) begin
      check_flit({ing_head, ing_data});
      sink_budget--;
    end
    if (rx_flush || !dut.core_rst_sync_n) begin
      flush_seen = 1'b1;
    end
  end

  always @(posedge core_clk) begin
    #30;
    ing_ready = sink_budget > 0 && $urandom_range(99, 0) < sink_percent;
  end

  always @(posedge rx_gclk) begin
    rx_gclk_edges++;
  end

  // the multiplexer's asynchronous reset may cut a low phase short, which only the reset itself can cause
  always @(negedge lnk_rst_n) begin
    reset_at = $realtime;
    rises_in_run = 0;
  end

  always @(posedge rx_clk) begin
    if (fall_seen && $realtime - last_fall < NARROWEST && $realtime - reset_at > 2 * FULL_PERIOD) begin
      fail($sformatf("receive clock low for %0t ps", $realtime - last_fall));
    end
    if (rises_in_run >= 2 && lnk_credit_half == lnk_rate_half && last_rise_half == lnk_credit_half
        && $realtime - last_rise != (lnk_credit_half ? HALF_PERIOD : FULL_PERIOD)) begin
      fail($sformatf("receive clock period %0t ps with credit_half %0d", $realtime - last_rise, lnk_credit_half));
    end
    last_rise = $realtime;
    last_rise_half = lnk_credit_half;
    rise_seen = 1'b1;
    rises_in_run = lnk_rst_n ? rises_in_run + 1 : 0;
  end

  always @(negedge rx_clk) begin
    if (rise_seen && $realtime - last_rise < NARROWEST) begin
      fail($sformatf("receive clock high for %0t ps", $realtime - last_rise));
    end
    last_fall = $realtime;
    fall_seen = 1'b1;
  end

  always @(en_full or en_half) begin
    if (en_full && en_half) begin
      fail("both multiplexer enables on");
    end
  end

  always @(posedge lnk_credit_ready) begin
    if (lnk_credit_half != lnk_rate_half) begin
      fail("credit_ready rose before credit_half reported the rate");
    end
  end

  // sequences
  task automatic wait_receive(input int edges);
    int target;
    target = receive_edges + edges;
    wait (receive_edges >= target);
  endtask

  task automatic wait_ready(input int limit);
    int start;
    start = receive_edges;
    while (!lnk_credit_ready && receive_edges - start < limit) begin
      @(posedge lnk_clk_full);
    end
    if (!lnk_credit_ready) begin
      fail($sformatf("credit_ready not up %0d receive edges after the release", limit));
    end
  endtask

  task automatic start_link(input bit rate_half);
    lnk_rate_half = rate_half;
    repeat (8) @(posedge lnk_clk_half);
    core_rst_n = 1'b1;
    lnk_rst_n = 1'b1;
    wait_ready(2000);
    wait_receive(100);
    if (credits != INGRESS_DEPTH) begin
      fail($sformatf("%0d credits after reset", credits));
    end
  endtask

  task automatic check_balance();
    int held_out;
    held_out = int'(dut.u_ingress.read_valid) + int'(dut.u_ingress.skid_valid);
    if (credits + expect_now.size() != INGRESS_DEPTH + held_out) begin
      fail($sformatf("credit balance: %0d held, %0d in the port, %0d in the output stages", credits, expect_now.size(),
                     held_out));
    end
  endtask

  task automatic drain();
    int waited;
    send_enable = 1'b0;
    sink_percent = 100;
    sink_budget = 1 << 30;
    waited = 0;
    while ((expect_now.size() > 0 || switching) && waited < 50000) begin
      @(posedge core_clk);
      waited++;
    end
    wait_receive(200);
    if (expect_now.size() != 0) begin
      fail($sformatf("%0d flits never arrived", expect_now.size()));
    end
    if (credits != INGRESS_DEPTH) begin
      fail($sformatf("%0d credits after draining", credits));
    end
  endtask

  task automatic traffic(input int edges);
    send_enable = 1'b1;
    send_budget = 1 << 30;
    send_percent = $urandom_range(100, 30);
    sink_percent = $urandom_range(100, 20);
    wait_receive(edges);
  endtask

  task automatic switch_rate();
    switch_request = 1'b1;
    wait (!switch_request);
    wait (!switching);
  endtask

  // which: 0 the link reset alone, 1 link and core, 2 the core reset alone
  task automatic reset_port(input int which);
    int low_time;
    int release_edges;
    bit keep_sending;
    keep_sending = $urandom_range(1, 0) == 1;
    if (!keep_sending) begin
      send_enable = 1'b0;
    end
    wait_receive(1);
    #100;
    lnk_rst_n = which == 2;
    core_rst_n = which == 0;
    epoch++;
    if (flush_seen) begin
      expect_stale.delete();
    end
    while (expect_now.size() > 0) begin
      expect_stale.push_back(expect_now.pop_front());
    end
    dropping = 1'b1;
    flush_seen = 1'b0;
    switching = 1'b0;
    switch_request = 1'b0;
    low_time = $urandom_range(12, 4) * HALF_PERIOD;
    #(low_time / 2);
    if ($urandom_range(1, 0) == 1) begin
      lnk_rate_half = !lnk_rate_half;
    end
    #(low_time / 2);
    core_rst_n = 1'b1;
    lnk_rst_n = 1'b1;
    release_edges = receive_edges;
    wait_ready(which == 0 ? 64 : 2000);
    if (which == 0) begin
      $display("credit_ready up %0d receive edges after the link reset", receive_edges - release_edges);
    end
    wait_receive(100);
    if (!keep_sending && credits != INGRESS_DEPTH) begin
      fail($sformatf("%0d credits after reset", credits));
    end
  endtask

  task automatic run_switch();
    start_link($urandom_range(1, 0) == 1);
    for (int round = 0; round < 12; round++) begin
      traffic($urandom_range(300, 20));
      switch_rate();
    end
    traffic(200);
    drain();
  endtask

  task automatic run_credits();
    start_link($urandom_range(1, 0) == 1);

    // no sink: the buffer and the output stage fill
    sink_percent = 0;
    send_enable = 1'b1;
    send_percent = 100;
    send_budget = 40;
    wait_receive(300);
    check_balance();
    send_budget = 100;
    wait_receive(300);
    check_balance();
    if (credits != 0) begin
      fail($sformatf("%0d credits with the buffer full", credits));
    end
    send_enable = 1'b0;

    // one credit per freed entry
    for (int step = 0; step < 5; step++) begin
      int held;
      held = credits;
      sink_budget = step + 1;
      sink_percent = 100;
      wait_receive(200);
      sink_percent = 0;
      sink_budget = 1 << 30;
      check_balance();
      if (credits != held + step + 1) begin
        fail($sformatf("%0d credits returned for %0d freed entries", credits - held, step + 1));
      end
    end

    // entries freed while the switch is pending
    send_enable = 1'b1;
    send_budget = 0;
    switch_request = 1'b1;
    wait (!switch_request);
    sink_percent = 100;
    wait (!switching);
    wait_receive(200);
    check_balance();
    drain();

    // and once more at the new rate
    send_budget = 1 << 30;
    traffic(500);
    drain();

    // a flit every receive cycle never runs out of credits
    send_enable = 1'b1;
    send_budget = 1 << 30;
    send_percent = 100;
    sink_percent = 100;
    starved = 0;
    wait_receive(1000);
    if (starved != 0) begin
      fail($sformatf("adapter out of credits in %0d of 1000 receive cycles at full load", starved));
    end
    drain();
  endtask

  task automatic run_fifo();
    start_link($urandom_range(1, 0) == 1);
    for (int round = 0; round < 20; round++) begin
      traffic($urandom_range(400, 50));
    end
    drain();
  endtask

  task automatic run_reset();
    start_link($urandom_range(1, 0) == 1);
    for (int round = 0; round < 6; round++) begin
      traffic($urandom_range(300, 20));
      reset_port(round == 3 ? 1 : round == 4 ? 2 : 0);
    end
    traffic(300);
    drain();
    if (expect_stale.size() + taken == 0) begin
      fail("nothing was checked");
    end
  endtask

  task automatic run_wake();
    start_link($urandom_range(1, 0) == 1);
    for (int round = 0; round < 4; round++) begin
      int rx_before;
      int core_before;
      repeat (100) @(posedge core_clk);
      rx_before = rx_gclk_edges;
      core_before = core_gclk_edges;
      repeat (100) @(posedge core_clk);
      if (rx_gclk_edges != rx_before || core_gclk_edges != core_before) begin
        fail("a root gate stayed open while idle");
      end
      sink_percent = 100;
      send_percent = 100;
      send_budget = 1 + round * 3;
      head_first = 1'b1;
      send_enable = 1'b1;
      wait (send_budget == 0);
      drain();
      if (round == 1) begin
        switch_rate();
      end
    end
  endtask

  initial begin
    #1;
    case (test_name)
      "switch": run_switch();
      "credits": run_credits();
      "fifo": run_fifo();
      "reset": run_reset();
      "wake": run_wake();
      default: fail($sformatf("no test %s", test_name));
    endcase
    $display("%0d flits checked, %0d rate switches, %0d receive edges", taken, switches, receive_edges);
    if (errors == 0) begin
      $display("PASS %s", test_name);
      $finish;
    end else begin
      $fatal(1, "FAIL %s: %0d errors", test_name, errors);
    end
  end

  initial begin
    #50ms;
    $fatal(1, "FAIL %s: timeout", test_name);
  end

endmodule
