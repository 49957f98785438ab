`timescale 1ps/1ps

module tb_port;
  import rsl_pkg::*;

  localparam int SEGMENT = 5;
  localparam int GROUP = 3;
  localparam logic [LINE_ADDR_BITS-1:0] BASE = 34'h100;
  localparam int LINES = 4;

  logic                        lnk_clk_full = 1'b0;
  logic                        lnk_clk_half = 1'b0;
  logic                        lnk_rst_n = 1'b0;
  logic                        lnk_rate_half = 1'b0;
  logic                        lnk_flit_valid = 1'b0;
  logic                        lnk_flit_head = 1'b0;
  logic [FLIT_BITS-1:0]        lnk_flit_data = '0;
  logic                        lnk_credit;
  logic                        lnk_credit_ready;
  logic                        lnk_credit_half;
  logic                        core_clk = 1'b0;
  logic                        core_rst_n = 1'b0;
  logic [2:0]                  ln_slot = '0;
  logic                        ln_req_valid;
  logic [2:0]                  ln_req_bank;
  logic                        ln_valid;
  logic [LINE_ADDR_BITS-1:0]   ln_addr;
  logic [GROUP_BITS-1:0]       ln_group;
  logic [FLIT_BITS-1:0]        ln_data;
  logic [LINE_BYTES-1:0]       ln_be;
  logic [PIECE_BITS-1:0]       ln_pieces;
  logic                        ln_grant = 1'b0;
  logic                        cfg_valid = 1'b0;
  logic                        cfg_write = 1'b0;
  logic                        cfg_drop = 1'b0;
  logic [7:0]                  cfg_index = '0;
  logic [63:0]                 cfg_wdata = '0;
  logic                        cfg_done;
  logic [63:0]                 cfg_rdata;
  logic                        scan_clk = 1'b0;
  logic                        scan_en = 1'b0;
  logic                        test_mode = 1'b0;
  logic [PORT_SCAN_CHAINS-1:0] scan_in = '0;
  logic [PORT_SCAN_CHAINS-1:0] scan_out;

  rsl_port dut (.*);

  int             errors = 0;
  int             credits = 0;
  int             lines = 0;
  int             core_edges = 0;
  logic [FLIT_BITS-1:0] payload [LINES];

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t ps: %s", $time, message);
  endtask

  // clocks
  always #400 lnk_clk_full = !lnk_clk_full;

  initial begin
    #123;
    forever #800 lnk_clk_half = !lnk_clk_half;
  end

  always #339 core_clk = !core_clk;

  // the top takes every line
  always @(posedge core_clk) begin
    ln_slot <= ln_slot + 3'd1;
    ln_grant <= ln_valid;
  end

  always @(posedge dut.core_gclk) begin
    core_edges++;
  end

  always @(posedge lnk_clk_full) begin
    if (lnk_credit_ready && lnk_credit) begin
      credits++;
    end
  end

  always @(posedge core_clk) begin
    if (ln_valid) begin
      if (ln_addr != BASE + 34'(lines + 1) || ln_group != GROUP || ln_pieces != 1 || ln_be != '1
          || ln_data != payload[lines]) begin
        fail($sformatf("line %0d: address %h group %0d pieces %0d", lines, ln_addr, ln_group, ln_pieces));
      end
      lines++;
    end
  end

  task automatic send(input logic head, input logic [FLIT_BITS-1:0] data);
    lnk_flit_valid = 1'b1;
    lnk_flit_head = head;
    lnk_flit_data = data;
    credits--;
    @(posedge lnk_clk_full);
    #50;
  endtask

  task automatic expect_gates_closed(input string when);
    core_edges = 0;
    repeat (100) @(posedge core_clk);
    if (core_edges != 0) begin
      fail($sformatf("core root gate open %s", when));
    end
    if (dut.write_clock_enable) begin
      fail($sformatf("receive write gate open %s", when));
    end
  endtask

  // one aligned store of four lines after the partition has gone idle
  initial begin
    logic [FLIT_BITS-1:0] head;
    repeat (10) @(posedge lnk_clk_half);
    core_rst_n = 1'b1;
    lnk_rst_n = 1'b1;
    repeat (400) @(posedge core_clk);

    #50;
    cfg_valid = 1'b1;
    cfg_write = 1'b1;
    cfg_index = 8'(SEGMENT);
    cfg_wdata = {1'b1, 1'b1, 28'h10000, BASE};
    @(posedge core_clk);
    #50;
    cfg_valid = 1'b0;
    wait (cfg_done);

    repeat (300) @(posedge core_clk);
    if (credits != INGRESS_DEPTH) begin
      fail($sformatf("%0d credits after reset", credits));
    end
    expect_gates_closed("while idle");

    for (int line = 0; line < LINES; line++) begin
      for (int word = 0; word < FLIT_BITS / 32; word++) begin
        payload[line][32*word +: 32] = $urandom;
      end
    end
    head = '0;
    head[HEAD_SEGMENT_LSB +: SEGMENT_BITS] = 8'(SEGMENT);
    head[HEAD_OFFSET_LSB +: OFFSET_BITS] = 40'h40;
    head[HEAD_LENGTH_LSB +: LENGTH_BITS] = 13'(LINES * LINE_BYTES);
    head[HEAD_GROUP_LSB +: GROUP_BITS] = 8'(GROUP);

    // the head flit in the first cycle after idle, then its payload back to back
    @(posedge lnk_clk_full);
    #50;
    send(1'b1, head);
    for (int line = 0; line < LINES; line++) begin
      send(1'b0, payload[line]);
    end
    lnk_flit_valid = 1'b0;

    repeat (200) @(posedge core_clk);
    if (lines != LINES) begin
      fail($sformatf("%0d of %0d lines written", lines, LINES));
    end
    if (credits != INGRESS_DEPTH) begin
      fail($sformatf("%0d credits after the store", credits));
    end
    expect_gates_closed("after the store");

    if (errors == 0) begin
      $display("PASS port");
      $finish;
    end else begin
      $fatal(1, "FAIL port: %0d errors", errors);
    end
  end

  initial begin
    #1ms;
    $fatal(1, "FAIL port: timeout");
  end

endmodule
