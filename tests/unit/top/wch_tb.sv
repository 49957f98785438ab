`timescale 1ps / 1ps

module wch_tb;
  import rsl_pkg::*;

  localparam int CHANNEL = 5;
  localparam int PERIOD = 678;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic line_clk;

  logic [PORTS-1:0] req_valid = '0;
  logic [PORTS-1:0][2:0] req_bank = '0;
  logic [PORTS-1:0] line_valid = '0;
  logic [PORTS-1:0][LINE_ADDR_BITS-1:0] line_addr = '0;
  logic [PORTS-1:0][GROUP_BITS-1:0] line_group = '0;
  logic [PORTS-1:0][FLIT_BITS-1:0] line_data = '0;
  logic [PORTS-1:0][LINE_BYTES-1:0] line_be = '0;
  logic [PORTS-1:0][PIECE_BITS-1:0] line_pieces = '0;
  logic [PORTS-1:0] grant;
  logic busy_next;
  logic wch_valid;
  logic [LINE_ADDR_BITS-1:0] wch_addr;
  logic [GROUP_BITS-1:0] wch_group;
  logic [FLIT_BITS-1:0] wch_data;
  logic [LINE_BYTES-1:0] wch_be;
  logic wch_ready = 1'b0;
  logic wch_ack = 1'b0;
  logic ack_valid;
  logic [GROUP_BITS-1:0] ack_group;
  logic [PIECE_BITS-1:0] ack_pieces;
  logic ack_credit = 1'b0;

  always #(PERIOD / 2) clk = !clk;

  initial begin
    #(longint'(PERIOD) * 100000);
    $fatal(1, "wch_tb timed out");
  end

  // line clock gate, opened a cycle after a request or a held slot and kept open through reset
  logic gate_open;

  always_ff @(posedge clk) begin
    gate_open <= !rst_n || |req_valid || busy_next;
  end

  rsl_clkgate u_gate (
    .clk         (clk),
    .enable      (gate_open),
    .test_enable (1'b0),
    .gated_clk   (line_clk)
  );

  rsl_wch #(
    .CHANNEL (CHANNEL)
  ) u_dut (
    .clk         (clk),
    .line_clk    (line_clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .req_valid   (req_valid),
    .req_bank    (req_bank),
    .line_addr   (line_addr),
    .line_group  (line_group),
    .line_data   (line_data),
    .line_be     (line_be),
    .line_pieces (line_pieces),
    .grant       (grant),
    .busy_next   (busy_next),
    .wch_valid   (wch_valid),
    .wch_addr    (wch_addr),
    .wch_group   (wch_group),
    .wch_data    (wch_data),
    .wch_be      (wch_be),
    .wch_ready   (wch_ready),
    .wch_ack     (wch_ack),
    .ack_valid   (ack_valid),
    .ack_group   (ack_group),
    .ack_pieces  (ack_pieces),
    .ack_credit  (ack_credit)
  );

  // line contents follow from the port and a serial number
  typedef struct packed {
    logic [LINE_ADDR_BITS-1:0] addr;
    logic [GROUP_BITS-1:0] group;
    logic [FLIT_BITS-1:0] data;
    logic [LINE_BYTES-1:0] be;
    logic [PIECE_BITS-1:0] pieces;
  } line_t;

  function automatic line_t make_line(int port, int serial, int bank);
    line_t line;
    line.addr = {2'(port), 29'(serial), 3'(bank)};
    line.group = 8'(serial * 7 + port);
    line.pieces = 7'((serial + port) % 127 + 1);
    line.be = {2{32'(serial * 2654435761 + port)}};
    for (int word = 0; word < 16; word++) begin
      line.data[32*word +: 32] = 32'(serial * 40503 + word * 977 + port * 31);
    end
    return line;
  endfunction

  int errors = 0;
  int checks = 0;

  task automatic fail(string text);
    errors++;
    $display("ERROR %0t: %s", $time, text);
  endtask

  // stimulus controls
  int request_percent = 100;
  bit meeting = 1'b0;
  int meeting_step = 0;
  int other_bank_percent = 0;
  int ready_percent = 100;
  int taken_percent = 100;
  localparam int ACK_SLOTS = 4;
  bit acks_on = 1'b1;
  int ack_delay_max = 4;

  // ports: request in one cycle, line in the next
  int serial_next[PORTS];
  line_t requested[PORTS];
  bit requested_here[PORTS];
  bit requested_valid[PORTS];
  line_t offered[PORTS];
  bit offered_here[PORTS];

  // In the meeting pattern, ports 2 and 3 request in every other cycle, and ports 0 and 1 by turns in between.
  function automatic bit wants_line(int port);
    if (meeting) begin
      return meeting_step[0] ? port == meeting_step[1] : port >= 2;
    end
    return $urandom_range(99) < request_percent;
  endfunction

  always @(negedge clk) begin
    if (rst_n) begin
      meeting_step++;
      for (int port = 0; port < PORTS; port++) begin
        int bank;
        offered[port] = requested[port];
        offered_here[port] = requested_here[port];
        line_valid[port] = requested_valid[port];
        line_addr[port] = requested[port].addr;
        line_group[port] = requested[port].group;
        line_data[port] = requested[port].data;
        line_be[port] = requested[port].be;
        line_pieces[port] = requested[port].pieces;
        requested_here[port] = 1'b0;
        requested_valid[port] = 1'b0;
        req_valid[port] = 1'b0;
        if (wants_line(port)) begin
          bank = ($urandom_range(99) < other_bank_percent) ? (CHANNEL + 1 + $urandom_range(6)) % 8 : CHANNEL;
          requested[port] = make_line(port, serial_next[port], bank);
          serial_next[port]++;
          requested_here[port] = bank == CHANNEL;
          requested_valid[port] = 1'b1;
          req_valid[port] = 1'b1;
          req_bank[port] = 3'(bank);
        end
      end
      wch_ready = $urandom_range(99) < ready_percent;
    end
  end

  // scoreboard: granted lines leave in grant order, acknowledged entries go to the counters in transfer order
  line_t granted[$];
  line_t sent[$];
  line_t acked[$];
  int unsigned ack_due[$];
  int grants_of[PORTS];
  int recent[$];
  int order[$] = '{0, 1, 2, 3};
  int cycle = 0;
  int outstanding = 0;
  int max_outstanding = 0;
  bit was_stalled = 1'b0;
  line_t stalled_line;
  int present_due = -1;
  int prompt_sends = 0;
  line_t offered_before[PORTS];
  bit offered_here_before[PORTS];

  // the counters' side, a buffer of ACK_SLOTS entries taken one a cycle at random, each credit returned at the
  // edge after its take
  line_t buffered[$];
  int credit_due[$];
  int most_buffered = 0;
  int send_cycles[$];

  always @(posedge clk) begin
    cycle++;
    if (rst_n) begin
      // One line a cycle, and only lines offered to this channel. Grants are registered, so they name the lines
      // offered in the cycle before.
      checks++;
      if ($countones(grant) > 1) begin
        fail($sformatf("%0d grants in one cycle", $countones(grant)));
      end
      for (int port = 0; port < PORTS; port++) begin
        if (grant[port]) begin
          if (!offered_here_before[port]) begin
            fail($sformatf("grant to port %0d without a request for this channel", port));
          end else begin
            granted.push_back(offered_before[port]);
            grants_of[port]++;
          end
          // when every port requests, each port has one grant in any four
          if (request_percent == 100 && other_bank_percent == 0 && !meeting) begin
            foreach (recent[index]) begin
              if (recent[index] == port) begin
                fail($sformatf("grant to port %0d again within four grants with all ports requesting", port));
              end
            end
            recent.push_back(port);
            if (recent.size() == PORTS) begin
              void'(recent.pop_front());
            end
          end

          // the port whose last line here was taken longest ago goes first
          foreach (order[position]) begin
            if (offered_here_before[order[position]]) begin
              if (order[position] != port) begin
                fail($sformatf("grant to port %0d before port %0d, whose last line here was taken earlier", port,
                               order[position]));
              end
              break;
            end
          end
          foreach (order[position]) begin
            if (order[position] == port) begin
              order.delete(position);
              break;
            end
          end
          order.push_back(port);
        end
      end
      for (int port = 0; port < PORTS; port++) begin
        offered_before[port] = offered[port];
        offered_here_before[port] = offered_here[port];
      end

      // held line while not ready
      if (was_stalled) begin
        checks++;
        if (!wch_valid) begin
          fail("valid fell before the transfer");
        end else if ({wch_addr, wch_group, wch_data, wch_be} !=
                     {stalled_line.addr, stalled_line.group, stalled_line.data, stalled_line.be}) begin
          fail("line changed before the transfer");
        end
      end
      was_stalled = wch_valid && !wch_ready;
      stalled_line.addr = wch_addr;
      stalled_line.group = wch_group;
      stalled_line.data = wch_data;
      stalled_line.be = wch_be;

      // transfer
      if (wch_valid && wch_ready) begin
        line_t expected;
        checks++;
        if (granted.size() == 0) begin
          fail("transfer of a line never granted");
        end else begin
          expected = granted.pop_front();
          if ({wch_addr, wch_group, wch_data, wch_be} !=
              {expected.addr, expected.group, expected.data, expected.be}) begin
            fail($sformatf("transfer %h, expected %h", wch_addr, expected.addr));
          end
          if (wch_addr[2:0] != 3'(CHANNEL)) begin
            fail("line of another channel");
          end
          sent.push_back(expected);
          ack_due.push_back(cycle + $urandom_range(ack_delay_max));
        end
        outstanding++;
        if (outstanding > OUTSTANDING_DEPTH) begin
          fail($sformatf("%0d lines outstanding", outstanding));
        end
        if (outstanding > max_outstanding) begin
          max_outstanding = outstanding;
        end
      end

      // entries sent to the counters in order, and only into a free slot
      if (ack_valid) begin
        line_t expected;
        checks++;
        if (acked.size() == 0) begin
          fail("entry sent before the bank acknowledged");
        end else begin
          expected = acked.pop_front();
          if (ack_group != expected.group || ack_pieces != expected.pieces) begin
            fail($sformatf("sent group %0d pieces %0d, expected %0d %0d",
                           ack_group, ack_pieces, expected.group, expected.pieces));
          end
        end
        if (buffered.size() >= ACK_SLOTS) begin
          fail("entry sent with no free slot");
        end
        buffered.push_back(expected);
        send_cycles.push_back(cycle);
        if (buffered.size() > most_buffered) begin
          most_buffered = buffered.size();
        end
      end

      // an acknowledgment sampled with nothing waiting and a slot free is sent after the next edge
      if (present_due == cycle) begin
        checks++;
        prompt_sends++;
        if (!ack_valid) begin
          fail("entry sent later than one cycle after the sampled acknowledgment");
        end
      end
    end
  end

  // the counters' buffer: a take at random, the credit at the next edge
  always @(negedge clk) begin
    ack_credit = 1'b0;
    if (rst_n) begin
      if (credit_due.size() != 0 && credit_due[0] <= cycle) begin
        void'(credit_due.pop_front());
        ack_credit = 1'b1;
      end
      if (buffered.size() != 0 && $urandom_range(99) < taken_percent) begin
        void'(buffered.pop_front());
        credit_due.push_back(cycle + 1);
      end
    end
  end

  // acknowledgments, in order, one cycle or more after the transfer
  always @(negedge clk) begin
    wch_ack = 1'b0;
    if (rst_n && acks_on && ack_due.size() != 0 && ack_due[0] <= cycle) begin
      void'(ack_due.pop_front());
      // with nothing waiting and every slot free, the entry leaves after the edge that follows its sampling
      if (acked.size() == 0 && buffered.size() == 0 && credit_due.size() == 0 && !ack_credit) begin
        present_due = cycle + 3;
      end
      acked.push_back(sent.pop_front());
      outstanding--;
      wch_ack = 1'b1;
    end
  end

  // The line clock must run at every edge that captures or transfers a line. A capture shows as a grant only after
  // its edge, so each edge is judged at the next one, from the line clock's edges counted over the high phase.
  int line_edges = 0;
  int line_edges_seen = 0;
  bit line_ran = 1'b0;
  bit transfer_before = 1'b0;
  int gated_captures = 0;
  int gated_transfers = 0;
  int closed_edges = 0;

  always @(posedge line_clk) begin
    line_edges++;
  end

  always @(negedge clk) begin
    line_ran = line_edges != line_edges_seen;
    line_edges_seen = line_edges;
  end

  always @(posedge clk) begin
    if (rst_n) begin
      if (|grant) begin
        checks++;
        gated_captures++;
        if (!line_ran) begin
          fail("line clock closed at the edge that captured a line");
        end
      end
      if (transfer_before) begin
        checks++;
        gated_transfers++;
        if (!line_ran) begin
          fail("line clock closed at the edge that transferred a line");
        end
      end
      if (!line_ran) begin
        closed_edges++;
      end
    end
    transfer_before = rst_n && wch_valid && wch_ready;
  end

  // valid low exactly while 32 lines are outstanding and the queue holds one
  always @(posedge clk) begin
    if (rst_n && outstanding == OUTSTANDING_DEPTH && wch_valid) begin
      fail("valid with 32 lines outstanding");
    end
  end

  task automatic run(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  initial begin
    int fill_start;
    for (int port = 0; port < PORTS; port++) begin
      serial_next[port] = 0;
      requested_here[port] = 1'b0;
      requested_valid[port] = 1'b0;
      grants_of[port] = 0;
    end
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    // fairness with every port requesting every cycle
    run(400);
    for (int port = 0; port < PORTS; port++) begin
      $display("port %0d granted %0d", port, grants_of[port]);
      if (grants_of[port] < 95 || grants_of[port] > 105) begin
        fail($sformatf("port %0d granted %0d of 400", port, grants_of[port]));
      end
    end

    // Ports 2 and 3 meet after each grant to port 0 or 1, and take turns. Round robin from the last grant would
    // give every one of these contests to port 2.
    meeting = 1'b1;
    for (int port = 0; port < PORTS; port++) begin
      grants_of[port] = 0;
    end
    run(400);
    $display("meeting: ports 2 and 3 granted %0d and %0d", grants_of[2], grants_of[3]);
    checks++;
    if (grants_of[2] - grants_of[3] > 1 || grants_of[3] - grants_of[2] > 1 || grants_of[3] < 90) begin
      fail($sformatf("ports 2 and 3 granted %0d and %0d while meeting", grants_of[2], grants_of[3]));
    end
    meeting = 1'b0;
    recent.delete();

    // queue full: not ready, so two lines are held and grants stop
    ready_percent = 0;
    run(20);
    begin
      automatic int queued = granted.size();
      run(10);
      checks++;
      if (granted.size() != queued || queued > 2) begin
        fail($sformatf("%0d lines queued while not ready", granted.size()));
      end
    end
    ready_percent = 100;
    run(20);

    // outstanding fifo full
    acks_on = 1'b0;
    fill_start = cycle;
    run(80);
    checks++;
    if (outstanding != OUTSTANDING_DEPTH) begin
      fail($sformatf("%0d outstanding after 80 cycles without acknowledgments", outstanding));
    end
    // the backlog of acknowledgments goes to the counters one a cycle
    acks_on = 1'b1;
    send_cycles.delete();
    run(100);
    checks++;
    if (send_cycles.size() < OUTSTANDING_DEPTH) begin
      fail($sformatf("%0d entries sent after the backlog", send_cycles.size()));
    end else if (send_cycles[OUTSTANDING_DEPTH-1] - send_cycles[0] != OUTSTANDING_DEPTH - 1) begin
      fail($sformatf("backlog of %0d sent in %0d cycles", OUTSTANDING_DEPTH,
                     send_cycles[OUTSTANDING_DEPTH-1] - send_cycles[0] + 1));
    end

    // random traffic
    request_percent = 60;
    other_bank_percent = 30;
    ready_percent = 70;
    taken_percent = 60;
    ack_delay_max = 40;
    recent.delete();
    run(3000);

    // isolated lines, each acknowledgment sent at once
    request_percent = 3;
    other_bank_percent = 0;
    ready_percent = 100;
    taken_percent = 100;
    ack_delay_max = 8;
    run(1500);

    // drain
    request_percent = 0;
    ready_percent = 100;
    taken_percent = 100;
    run(200);

    // With both slots empty a registered request is loaded at once, so busy_next low also means that no request is
    // held.
    checks++;
    if (granted.size() != 0 || sent.size() != 0 || acked.size() != 0 || buffered.size() != 0 || ack_valid ||
        busy_next || |req_valid || gate_open) begin
      fail($sformatf("not drained: %0d queued, %0d unacknowledged, %0d unsent, %0d untaken, busy_next %b, gate %b",
                     granted.size(), sent.size(), acked.size(), buffered.size(), busy_next, gate_open));
    end
    $display("most outstanding %0d, most buffered %0d, %0d prompt sends checked", max_outstanding, most_buffered,
             prompt_sends);
    checks++;
    if (prompt_sends < 50) begin
      fail($sformatf("only %0d prompt sends checked", prompt_sends));
    end
    $display("line clock checked at %0d captures and %0d transfers, closed at %0d edges", gated_captures,
             gated_transfers, closed_edges);

    // a gate that never closed would pass the line clock check
    checks++;
    if (closed_edges < 800) begin
      fail($sformatf("line clock closed at only %0d edges", closed_edges));
    end

    if (errors != 0) begin
      $fatal(1, "wch_tb FAILED with %0d errors in %0d checks", errors, checks);
    end
    $display("wch_tb PASSED %0d checks", checks);
    $finish;
  end

endmodule
