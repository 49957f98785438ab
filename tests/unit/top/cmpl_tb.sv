`timescale 1ps / 1ps

module cmpl_tb;
  import rsl_pkg::*;

  localparam int PERIOD = 678;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  localparam int ACK_SLOTS = 4;

  logic [CHANNELS-1:0] ack_valid = '0;
  logic [CHANNELS-1:0][GROUP_BITS-1:0] ack_group = '0;
  logic [CHANNELS-1:0][PIECE_BITS-1:0] ack_pieces = '0;
  logic [CHANNELS-1:0] ack_credit;
  logic access_valid = 1'b0;
  logic access_write = 1'b0;
  logic access_target = 1'b0;
  logic [GROUP_BITS-1:0] access_group = '0;
  logic [COUNT_BITS-1:0] access_wdata = '0;
  logic access_arm = 1'b0;
  logic access_done;
  logic [31:0] access_rdata;
  logic ntf_valid;
  logic [GROUP_BITS-1:0] ntf_group;
  logic ntf_ready = 1'b1;
  logic clearing;

  always #(PERIOD / 2) clk = !clk;

  initial begin
    #(longint'(PERIOD) * 200000);
    $fatal(1, "cmpl_tb timed out");
  end

  rsl_cmpl #(
    .ACK_SLOTS (ACK_SLOTS)
  ) u_dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .ack_valid     (ack_valid),
    .ack_group     (ack_group),
    .ack_pieces    (ack_pieces),
    .ack_credit    (ack_credit),
    .access_valid  (access_valid),
    .access_write  (access_write),
    .access_target (access_target),
    .access_group  (access_group),
    .access_wdata  (access_wdata),
    .access_arm    (access_arm),
    .access_done   (access_done),
    .access_rdata  (access_rdata),
    .ntf_valid     (ntf_valid),
    .ntf_group     (ntf_group),
    .ntf_ready     (ntf_ready),
    .clearing      (clearing)
  );

  int errors = 0;
  int checks = 0;
  int cycle = 0;

  task automatic fail(string text);
    errors++;
    $display("ERROR %0t: %s", $time, text);
  endtask

  // reference: pieces taken per group, notifications per group
  longint taken_sum[GROUPS];
  int notified[GROUPS];
  int stalls = 0;
  int ready_percent = 100;
  bit access_seen[GROUPS];
  int rise_cycle = -1;
  int access_edge = -1;
  logic ntf_valid_before = 1'b0;

  // Channels send one acknowledgment a cycle while they hold a credit, and each returned credit stands for the
  // oldest entry taken. The real channel adds two edges ahead of this interface, from the edge that samples
  // wch_ack to the edge at which the counters take its entry in.
  typedef struct packed {
    logic [GROUP_BITS-1:0] group;
    logic [PIECE_BITS-1:0] pieces;
  } ack_t;

  ack_t pending[CHANNELS][$];
  ack_t inflight[CHANNELS][$];
  int credits[CHANNELS];
  int sent_edge[CHANNELS];
  int gap_percent = 0;

  always @(negedge clk) begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      ack_valid[channel] = 1'b0;
      if (rst_n && pending[channel].size() != 0 && credits[channel] > 0 && $urandom_range(99) >= gap_percent) begin
        automatic ack_t next = pending[channel].pop_front();
        ack_valid[channel] = 1'b1;
        ack_group[channel] = next.group;
        ack_pieces[channel] = next.pieces;
        inflight[channel].push_back(next);
        credits[channel]--;
        sent_edge[channel] = cycle + 1;
      end
    end
  end

  always @(posedge clk) begin
    cycle++;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (rst_n && ack_credit[channel]) begin
        automatic ack_t entry;
        if (inflight[channel].size() == 0) begin
          fail($sformatf("credit on channel %0d with nothing sent", channel));
        end else begin
          entry = inflight[channel].pop_front();
          taken_sum[entry.group] += longint'(entry.pieces);
          credits[channel]++;
        end
      end
      if (rst_n && pending[channel].size() != 0 && credits[channel] == 0) begin
        stalls++;
      end
    end
    if (ntf_valid && ntf_ready) begin
      notified[ntf_group]++;
    end
    if (ntf_valid && !ntf_valid_before) begin
      rise_cycle = cycle - 1;
    end
    ntf_valid_before = ntf_valid;
  end

  // use of the pending tables and of forwarding
  int merges = 0;
  int appends = 0;
  int entry_issues = 0;
  int forwards = 0;

  for (genvar bank = 0; bank < 8; bank++) begin : g_use
    always @(posedge clk) begin
      if (rst_n) begin
        merges += int'(|u_dut.g_bank[bank].u_bank.merge_here);
        appends += int'(|u_dut.g_bank[bank].u_bank.append_here);
        entry_issues += int'(u_dut.g_bank[bank].u_bank.issue_entry);
        forwards += int'(u_dut.g_bank[bank].u_bank.b_valid && (u_dut.g_bank[bank].u_bank.near
                                                               || u_dut.g_bank[bank].u_bank.far));
      end
    end
  end

  // the buffer of a channel never overflows
  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_overflow
    always @(posedge clk) begin
      if (rst_n && ack_valid[channel] && &u_dut.g_buffer[channel].slot_valid
          && !u_dut.taken_before[channel]) begin
        fail($sformatf("channel %0d sent into a full buffer", channel));
      end
    end
  end

  // a notification stays until taken
  logic held_valid = 1'b0;
  logic [GROUP_BITS-1:0] held_group;

  always @(posedge clk) begin
    if (held_valid && (!ntf_valid || ntf_group != held_group)) begin
      fail("notification dropped or changed before it was taken");
    end
    held_valid <= ntf_valid && !ntf_ready;
    held_group <= ntf_group;
  end

  always @(negedge clk) begin
    ntf_ready = $urandom_range(99) < ready_percent;
  end

  // register access
  task automatic access(input bit write, input bit target, input int group, input int value, input bit arm,
                        output logic [31:0] rdata);
    @(negedge clk);
    access_valid = 1'b1;
    access_edge = cycle + 1;
    access_write = write;
    access_target = target;
    access_group = 8'(group);
    access_wdata = 22'(value);
    access_arm = arm;
    @(negedge clk);
    access_valid = 1'b0;
    do begin
      @(posedge clk);
    end while (!access_done);
    rdata = access_rdata;
  endtask

  task automatic write_count(int group, int value);
    logic [31:0] unused;
    access(1'b1, 1'b0, group, value, 1'b0, unused);
  endtask

  task automatic write_target(int group, int value, bit arm);
    logic [31:0] unused;
    access(1'b1, 1'b1, group, value, arm, unused);
  endtask

  function automatic int count_field(logic [31:0] word);
    return int'(word[COUNT_BITS-1:0]);
  endfunction

  task automatic read_count(int group, output int value);
    logic [31:0] word;
    access(1'b0, 1'b0, group, 0, 1'b0, word);
    value = count_field(word);
  endtask

  task automatic read_target(int group, output int value, output bit armed);
    logic [31:0] word;
    access(1'b0, 1'b1, group, 0, 1'b0, word);
    value = count_field(word);
    armed = word[31];
  endtask

  task automatic expect_count(int group, longint expected, string what);
    int value;
    read_count(group, value);
    checks++;
    if (value != int'(expected % (1 << COUNT_BITS))) begin
      fail($sformatf("%s: group %0d count %0d, expected %0d", what, group, value, expected));
    end
  endtask

  task automatic idle(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_quiet();
    int busy_cycles = 0;
    do begin
      @(posedge clk);
      busy_cycles++;
    end while ((pending_total() != 0 || inflight_total() != 0) && busy_cycles < 100000);
    idle(12);
  endtask

  function automatic int inflight_total();
    int total = 0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      total += inflight[channel].size();
    end
    return total;
  endfunction

  function automatic int pending_total();
    int total = 0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      total += pending[channel].size();
    end
    return total;
  endfunction

  task automatic clear_notified();
    for (int group = 0; group < GROUPS; group++) begin
      notified[group] = 0;
    end
  endtask

  task automatic expect_notified(int group, int times, string what);
    checks++;
    if (notified[group] != times) begin
      fail($sformatf("%s: group %0d notified %0d times, expected %0d", what, group, notified[group], times));
    end
  endtask

  task automatic reset_block();
    @(negedge clk);
    rst_n = 1'b0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      pending[channel].delete();
      inflight[channel].delete();
      credits[channel] = ACK_SLOTS;
    end
    idle(4);
    @(negedge clk);
    rst_n = 1'b1;
    for (int group = 0; group < GROUPS; group++) begin
      taken_sum[group] = 0;
      notified[group] = 0;
    end
    do begin
      @(posedge clk);
    end while (clearing);
  endtask

  // acknowledgment to notification without contention, counted from the edge that samples wch_ack
  task automatic latency_case(int channel, int group, int pieces);
    int base;
    int latency;
    read_count(group, base);
    write_target(group, base + pieces, 1'b1);
    idle(4);
    clear_notified();
    rise_cycle = -1;
    pending[channel].push_back('{group: 8'(group), pieces: 7'(pieces)});
    do begin
      @(posedge clk);
    end while (rise_cycle < 0);
    latency = rise_cycle - sent_edge[channel] + 2;
    checks++;
    assert (latency <= 6)
    else fail($sformatf("notification %0d cycles after the acknowledgment", latency));
    if (ntf_group != 8'(group)) begin
      fail($sformatf("notification for group %0d, expected %0d", ntf_group, group));
    end
    $display("acknowledgment to notification: %0d cycles", latency);
    idle(4);
  endtask

  // One acknowledgment of a group every cycle, with a read of another row of its bank during the stream that puts
  // one take into the table. The last acknowledgment brings the count to the target and meets no contention.
  task automatic busy_group_case(int lag);
    int group = 29;
    int length = 40;
    int channel;
    int value;
    int latency;
    write_count(group, 0);
    write_target(group, length, 1'b1);
    idle(4);
    clear_notified();
    rise_cycle = -1;
    fork
      for (int index = 0; index < length; index++) begin
        @(posedge clk);
        channel = index % CHANNELS;
        pending[channel].push_back('{group: 8'(group), pieces: 7'd1});
      end
      begin
        repeat (lag) @(posedge clk);
        read_count(group - 8, value);
      end
    join
    do begin
      @(posedge clk);
    end while (rise_cycle < 0);
    latency = rise_cycle - sent_edge[channel] + 2;
    checks++;
    assert (latency <= 6)
    else fail($sformatf("busy group, read after %0d cycles: notification %0d cycles after the last acknowledgment",
                        lag, latency));
    $display("busy group, read after %0d cycles: %0d cycles", lag, latency);
    wait_quiet();
    expect_count(group, length, "busy group");
  endtask

  initial begin
    longint expected;
    int value;
    bit armed;
    int write_edge;
    int outcomes[2] = '{0, 0};

    for (int group = 0; group < GROUPS; group++) begin
      taken_sum[group] = 0;
      notified[group] = 0;
    end
    idle(3);
    reset_block();

    // cleared rows
    for (int group = 0; group < GROUPS; group += 37) begin
      read_target(group, value, armed);
      checks++;
      if (value != 0 || armed) begin
        fail($sformatf("group %0d target %0d armed %0d after reset", group, value, armed));
      end
      expect_count(group, 0, "after reset");
    end

    // one group on every channel every cycle: every presentation taken at once, counts exact
    write_target(5, 60000, 1'b1);
    clear_notified();
    stalls = 0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      for (int index = 0; index < 400; index++) begin
        pending[channel].push_back('{group: 8'd5, pieces: 7'($urandom_range(126) + 1)});
      end
    end
    wait_quiet();
    $display("one group on all channels: %0d cycles without a credit, %0d pieces", stalls, taken_sum[5]);
    checks++;
    if (stalls != 0) begin
      fail($sformatf("%0d cycles without a credit with one group on all channels", stalls));
    end
    expect_count(5, taken_sum[5], "one group on all channels");
    expect_notified(5, 1, "one group on all channels");

    // back to back rows of one bank, with and without forwarding
    for (int round = 0; round < 600; round++) begin
      automatic int channel = $urandom_range(CHANNELS - 1);
      automatic int choice = $urandom_range(2);
      automatic int group = choice == 0 ? 5 : (choice == 1 ? 13 : 21);
      pending[channel].push_back('{group: 8'(group), pieces: 7'($urandom_range(126) + 1)});
    end
    wait_quiet();
    expect_count(5, taken_sum[5], "back to back");
    expect_count(13, taken_sum[13], "back to back");
    expect_count(21, taken_sum[21], "back to back");

    // register write meeting an increment, applied in the order in which the counters take them in
    for (int offset = -3; offset <= 3; offset++) begin
      automatic int group = 42;
      write_count(group, 1000);
      idle(5);
      fork
        begin
          repeat (offset + 3) @(posedge clk);
          pending[2].push_back('{group: 8'(group), pieces: 7'd9});
        end
        begin
          repeat (3) @(negedge clk);
          write_count(group, 500);
          write_edge = access_edge;
        end
      join
      idle(10);
      read_count(group, value);
      checks++;
      if (value != (sent_edge[2] >= write_edge ? 509 : 500)) begin
        fail($sformatf("write meeting an increment, ack %0d cycles after the access: count %0d",
                       sent_edge[2] - write_edge, value));
      end
      outcomes[value == 509]++;
    end

    checks++;
    if (outcomes[0] == 0 || outcomes[1] == 0) begin
      fail($sformatf("write meeting an increment: %0d writes first, %0d increments first", outcomes[1], outcomes[0]));
    end

    // a target write meeting the increment that reaches it notifies once
    for (int offset = -3; offset <= 3; offset++) begin
      automatic int group = 50;
      write_target(group, 0, 1'b0);
      write_count(group, 100);
      idle(5);
      clear_notified();
      fork
        begin
          repeat (offset + 3) @(posedge clk);
          pending[6].push_back('{group: 8'(group), pieces: 7'd20});
        end
        begin
          repeat (3) @(negedge clk);
          write_target(group, 110, 1'b1);
        end
      join
      idle(12);
      expect_notified(group, 1, $sformatf("target write meeting an increment at %0d", offset));
    end

    // notification once per arming
    begin
      automatic int group = 77;
      write_count(group, 0);
      write_target(group, 50, 1'b1);
      clear_notified();
      for (int index = 0; index < 20; index++) begin
        pending[index % CHANNELS].push_back('{group: 8'(group), pieces: 7'd7});
      end
      wait_quiet();
      expect_notified(group, 1, "first arming");
      read_target(group, value, armed);
      checks++;
      if (armed) begin
        fail("group still armed after its notification");
      end
      write_target(group, 100, 1'b1);
      idle(10);
      expect_notified(group, 2, "target already reached");
      write_target(group, 1000, 1'b1);
      write_count(group, 999);
      pending[3].push_back('{group: 8'(group), pieces: 7'd1});
      wait_quiet();
      expect_notified(group, 3, "count write then increment");
      pending[3].push_back('{group: 8'(group), pieces: 7'd1});
      wait_quiet();
      expect_notified(group, 3, "no arming, no notification");
    end

    // notifications of one bank all at once, behind a stopped sink
    begin
      for (int row = 0; row < 8; row++) begin
        write_count(8 * row + 3, 0);
        write_target(8 * row + 3, 1, 1'b1);
      end
      clear_notified();
      ready_percent = 0;
      idle(2);
      for (int row = 0; row < 8; row++) begin
        pending[row].push_back('{group: 8'(8 * row + 3), pieces: 7'd1});
      end
      idle(60);
      ready_percent = 100;
      wait_quiet();
      for (int row = 0; row < 8; row++) begin
        expect_notified(8 * row + 3, 1, "burst behind a stopped sink");
      end
    end

    // four notifications fill the output and the queue of bank 4, which then issues no write, so acknowledgments
    // of two more of its groups gather and merge in its table
    begin
      for (int row = 0; row < 4; row++) begin
        write_count(8 * row + 4, 0);
        write_target(8 * row + 4, 1, 1'b1);
      end
      clear_notified();
      ready_percent = 0;
      idle(2);
      for (int row = 0; row < 4; row++) begin
        pending[row].push_back('{group: 8'(8 * row + 4), pieces: 7'd1});
      end
      idle(20);
      for (int index = 0; index < 160; index++) begin
        pending[index % CHANNELS].push_back('{group: 8'(index % 3 == 0 ? 36 : 44), pieces: 7'(index % 100 + 1)});
      end
      idle(100);
      ready_percent = 100;
      wait_quiet();
      for (int row = 0; row < 4; row++) begin
        expect_notified(8 * row + 4, 1, "queue behind a stopped sink");
      end
      expect_count(36, taken_sum[36], "table behind a stopped sink");
      expect_count(44, taken_sum[44], "table behind a stopped sink");
    end

    // latency without contention
    for (int channel = 0; channel < CHANNELS; channel++) begin
      latency_case(channel, 8 * channel + channel, 3 + channel);
    end

    for (int lag = 10; lag < 13; lag++) begin
      busy_group_case(lag);
    end

    // a reset clears the rows written above
    reset_block();
    expect_count(5, 0, "after a second reset");
    expect_count(77, 0, "after a second reset");
    read_target(77, value, armed);
    checks++;
    if (value != 0 || armed) begin
      fail($sformatf("group 77 target %0d armed %0d after a second reset", value, armed));
    end

    // random traffic against armed targets, with a slow notification sink
    begin
      int target_of[GROUPS];
      longint last_read[GROUPS];
      int groups[12] = '{1, 9, 17, 25, 2, 10, 3, 4, 5, 6, 7, 200};
      foreach (groups[index]) begin
        target_of[groups[index]] = $urandom_range(6000) + 1;
        write_target(groups[index], target_of[groups[index]], 1'b1);
      end
      clear_notified();
      ready_percent = 30;
      gap_percent = 40;
      for (int round = 0; round < 3000; round++) begin
        pending[$urandom_range(CHANNELS - 1)].push_back(
            '{group: 8'(groups[$urandom_range(11)]), pieces: 7'($urandom_range(126) + 1)});
      end
      // reads during traffic never go back and never run ahead of the taken pieces
      repeat (40) begin
        automatic int group = groups[$urandom_range(11)];
        read_count(group, value);
        checks++;
        if (longint'(value) < last_read[group] || longint'(value) > taken_sum[group]) begin
          fail($sformatf("read of group %0d gave %0d outside %0d to %0d", group, value, last_read[group],
                         taken_sum[group]));
        end
        last_read[group] = longint'(value);
        idle($urandom_range(20));
      end
      wait_quiet();
      ready_percent = 100;
      gap_percent = 0;
      idle(20);
      foreach (groups[index]) begin
        automatic int group = groups[index];
        expect_count(group, taken_sum[group], "random traffic");
        expect_notified(group, taken_sum[group] >= target_of[group] ? 1 : 0, "random traffic");
      end
      $display("random traffic: %0d cycles without a credit", stalls);
    end

    $display("pending tables: %0d merges, %0d appends, %0d issues; %0d forwarded rows", merges, appends,
             entry_issues, forwards);
    checks++;
    if (merges == 0 || appends == 0 || entry_issues == 0 || forwards == 0) begin
      fail("pending tables or forwarding left unused");
    end

    if (errors != 0) begin
      $fatal(1, "cmpl_tb FAILED with %0d errors in %0d checks", errors, checks);
    end
    $display("cmpl_tb PASSED %0d checks", checks);
    $finish;
  end

  // a notification only for a group whose count has reached an armed target is checked by the counts above;
  // here no notification may come for a group with nothing taken since reset
  always @(posedge clk) begin
    if (rst_n && ntf_valid && ntf_ready && taken_sum[ntf_group] == 0 && !access_seen[ntf_group]) begin
      fail($sformatf("notification for untouched group %0d", ntf_group));
    end
  end

  always @(posedge clk) begin
    if (access_valid) begin
      access_seen[access_group] = 1'b1;
    end
  end

endmodule
