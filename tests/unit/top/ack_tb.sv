`timescale 1ps / 1ps

module ack_tb;
  import rsl_pkg::*;

  localparam int PERIOD = 678;
  localparam int ACK_SLOTS = 4;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic line_clk;

  always #(PERIOD / 2) clk = !clk;

  initial begin
    #(longint'(PERIOD) * 20000);
    $fatal(1, "ack_tb timed out");
  end

  // one partition offers lines, port 0 of every channel
  logic [PORTS-1:0] req_valid = '0;
  logic [PORTS-1:0][2:0] req_bank = '0;
  logic [PORTS-1:0][LINE_ADDR_BITS-1:0] line_addr = '0;
  logic [PORTS-1:0][GROUP_BITS-1:0] line_group = '0;
  logic [PORTS-1:0][FLIT_BITS-1:0] line_data = '0;
  logic [PORTS-1:0][LINE_BYTES-1:0] line_be = '0;
  logic [PORTS-1:0][PIECE_BITS-1:0] line_pieces = '0;

  logic [CHANNELS-1:0][PORTS-1:0] grant;
  logic [CHANNELS-1:0] busy_next;
  logic [CHANNELS-1:0] wch_valid;
  logic [CHANNELS-1:0] wch_ready = '1;
  logic [CHANNELS-1:0] wch_ack = '0;
  logic [CHANNELS-1:0] ack_valid;
  logic [CHANNELS-1:0][GROUP_BITS-1:0] ack_group;
  logic [CHANNELS-1:0][PIECE_BITS-1:0] ack_pieces;
  logic [CHANNELS-1:0] ack_credit;

  // line clock gate, opened a cycle after a request or a held slot and kept open through reset
  logic gate_open;

  always_ff @(posedge clk) begin
    gate_open <= !rst_n || |req_valid || |busy_next;
  end

  rsl_clkgate u_gate (
    .clk         (clk),
    .enable      (gate_open),
    .test_enable (1'b0),
    .gated_clk   (line_clk)
  );

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_channel
    logic [LINE_ADDR_BITS-1:0] wch_addr;
    logic [GROUP_BITS-1:0] wch_group;
    logic [FLIT_BITS-1:0] wch_data;
    logic [LINE_BYTES-1:0] wch_be;

    rsl_wch #(
      .CHANNEL   (channel),
      .ACK_SLOTS (ACK_SLOTS)
    ) u_wch (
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
      .grant       (grant[channel]),
      .busy_next   (busy_next[channel]),
      .wch_valid   (wch_valid[channel]),
      .wch_addr    (wch_addr),
      .wch_group   (wch_group),
      .wch_data    (wch_data),
      .wch_be      (wch_be),
      .wch_ready   (wch_ready[channel]),
      .wch_ack     (wch_ack[channel]),
      .ack_valid   (ack_valid[channel]),
      .ack_group   (ack_group[channel]),
      .ack_pieces  (ack_pieces[channel]),
      .ack_credit  (ack_credit[channel])
    );
  end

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
  logic clearing;

  rsl_cmpl #(
    .ACK_SLOTS (ACK_SLOTS)
  ) u_cmpl (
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
    .ntf_ready     (1'b1),
    .clearing      (clearing)
  );

  int errors = 0;
  int checks = 0;
  int cycle = 0;

  task automatic fail(string text);
    errors++;
    $display("ERROR %0t: %s", $time, text);
  endtask

  // the edge after which ntf_valid rose, and its group
  int rise_cycle = -1;
  logic [GROUP_BITS-1:0] rise_group;
  logic ntf_valid_before = 1'b0;

  always @(posedge clk) begin
    cycle++;
    if (ntf_valid && !ntf_valid_before) begin
      rise_cycle = cycle - 1;
      rise_group = ntf_group;
    end
    ntf_valid_before = ntf_valid;
  end

  task automatic write_target(int group, int value);
    @(negedge clk);
    access_valid = 1'b1;
    access_write = 1'b1;
    access_target = 1'b1;
    access_group = 8'(group);
    access_wdata = 22'(value);
    access_arm = 1'b1;
    @(negedge clk);
    access_valid = 1'b0;
    do begin
      @(posedge clk);
    end while (!access_done);
  endtask

  // a line for one channel, offered once and transferred at once
  task automatic send_line(int channel, int group, int pieces);
    @(negedge clk);
    req_valid[0] = 1'b1;
    req_bank[0] = 3'(channel);
    @(negedge clk);
    req_valid[0] = 1'b0;
    line_addr[0] = {31'(cycle), 3'(channel)};
    line_group[0] = 8'(group);
    line_pieces[0] = 7'(pieces);
    do begin
      @(posedge clk);
    end while (!(wch_valid[channel] && wch_ready[channel]));
  endtask

  // from the edge that samples wch_ack to the edge after which ntf_valid is 1, with nothing else under way
  task automatic latency_case(int channel, int group, int pieces);
    int sampled;
    int risen;
    write_target(group, pieces);
    send_line(channel, group, pieces);
    repeat (3) @(posedge clk);
    @(negedge clk);
    wch_ack[channel] = 1'b1;
    sampled = cycle + 1;
    @(negedge clk);
    wch_ack[channel] = 1'b0;
    rise_cycle = -1;
    repeat (20) @(negedge clk);
    risen = rise_cycle;
    checks++;
    if (risen >= 0 && rise_group != 8'(group)) begin
      fail($sformatf("notification for group %0d, expected %0d", rise_group, group));
    end
    checks++;
    if (risen < 0) begin
      fail($sformatf("no notification for group %0d", group));
    end else begin
      $display("channel %0d: acknowledgment to notification %0d cycles", channel, risen - sampled);
      if (risen - sampled > 6) begin
        fail($sformatf("channel %0d: notification %0d cycles after the acknowledgment", channel, risen - sampled));
      end
    end
  endtask

  initial begin
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    do begin
      @(posedge clk);
    end while (clearing);

    for (int channel = 0; channel < CHANNELS; channel++) begin
      latency_case(channel, 8 * (channel + 1) + channel, channel + 2);
    end

    if (errors != 0) begin
      $fatal(1, "ack_tb FAILED with %0d errors in %0d checks", errors, checks);
    end
    $display("ack_tb PASSED %0d checks", checks);
    $finish;
  end

endmodule
