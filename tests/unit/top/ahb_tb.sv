`timescale 1ps / 1ps

module ahb_tb;
  import rsl_pkg::*;

  localparam int CORE_PERIOD = 678;
  localparam int FAB_PERIOD = 1250;
  localparam int MAX_WAITS = 32;

  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fab_rst_n = 1'b0;
  logic core_rst_sync_n;
  logic fab_rst_sync_n;

  always #(CORE_PERIOD / 2) core_clk = !core_clk;
  always #(FAB_PERIOD / 2) fab_clk = !fab_clk;

  initial begin
    #(longint'(FAB_PERIOD) * 100000);
    $fatal(1, "ahb_tb timed out");
  end

  rsl_rst_sync u_core_rst_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .rst_out_n (core_rst_sync_n)
  );

  rsl_rst_sync u_fab_rst_sync (
    .clk       (fab_clk),
    .rst_in_n  (fab_rst_n),
    .rst_out_n (fab_rst_sync_n)
  );

  // ahb-lite bus with this slave alone
  logic hsel = 1'b0;
  logic [13:0] haddr = '0;
  logic [1:0] htrans = 2'b00;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'b010;
  logic [31:0] hwdata = '0;
  logic [31:0] hrdata;
  logic hreadyout;
  logic hresp;

  logic req;
  logic [13:2] req_addr;
  logic req_write;
  logic [31:0] req_wdata;
  logic ack;
  logic [31:0] ack_rdata;
  logic ack_error;
  logic core_ready;

  rsl_ahb u_ahb (
    .clk        (fab_clk),
    .rst_n      (fab_rst_sync_n),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hready     (hreadyout),
    .hwdata     (hwdata),
    .hrdata     (hrdata),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .req        (req),
    .req_addr   (req_addr),
    .req_write  (req_write),
    .req_wdata  (req_wdata),
    .ack        (ack),
    .ack_rdata  (ack_rdata),
    .ack_error  (ack_error),
    .core_ready (core_ready)
  );

  logic [PORTS-1:0] cfg_valid;
  logic cfg_write;
  logic cfg_drop;
  logic [7:0] cfg_index;
  logic [63:0] cfg_wdata;
  logic [PORTS-1:0] cfg_done = '0;
  logic [PORTS-1:0][63:0] cfg_rdata = '0;
  logic access_valid;
  logic access_write;
  logic access_target;
  logic [GROUP_BITS-1:0] access_group;
  logic [COUNT_BITS-1:0] access_wdata;
  logic access_arm;
  logic access_done;
  logic [31:0] access_rdata;
  logic clearing;

  rsl_cfg_bus u_cfg_bus (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .req           (req),
    .req_addr      (req_addr),
    .req_write     (req_write),
    .req_wdata     (req_wdata),
    .ack           (ack),
    .ack_rdata     (ack_rdata),
    .ack_error     (ack_error),
    .core_ready    (core_ready),
    .cfg_valid     (cfg_valid),
    .cfg_write     (cfg_write),
    .cfg_drop      (cfg_drop),
    .cfg_index     (cfg_index),
    .cfg_wdata     (cfg_wdata),
    .cfg_done      (cfg_done),
    .cfg_rdata     (cfg_rdata),
    .access_valid  (access_valid),
    .access_write  (access_write),
    .access_target (access_target),
    .access_group  (access_group),
    .access_wdata  (access_wdata),
    .access_arm    (access_arm),
    .access_done   (access_done),
    .access_rdata  (access_rdata),
    .clearing      (clearing)
  );

  logic ntf_valid;
  logic [GROUP_BITS-1:0] ntf_group;

  rsl_cmpl u_cmpl (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .ack_valid     ('0),
    .ack_group     ('0),
    .ack_pieces    ('0),
    .ack_credit    (),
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

  task automatic fail(string text);
    errors++;
    $display("ERROR %0t: %s", $time, text);
  endtask

  // partition configuration: segment table and drop counter, answering after a delay
  logic [63:0] table_entry[PORTS][256];
  logic [31:0] drop_count[PORTS];
  int port_delay = 3;
  int port_accesses = 0;
  int port_writes = 0;
  logic [7:0] written_index[$];

  for (genvar port = 0; port < PORTS; port++) begin : g_port
    always @(posedge core_clk) begin
      if (!core_rst_sync_n) begin
        for (int index = 0; index < 256; index++) begin
          table_entry[port][index] = '0;
        end
        drop_count[port] = 32'(1000 + port);
      end else if (cfg_valid[port]) begin
        automatic bit write = cfg_write;
        automatic bit drop = cfg_drop;
        automatic logic [7:0] index = cfg_index;
        automatic logic [63:0] wdata = cfg_wdata;
        port_accesses++;
        fork
          begin
            repeat (port_delay) @(posedge core_clk);
            #1;
            cfg_done[port] = 1'b1;
            if (drop) begin
              cfg_rdata[port] = {32'd0, drop_count[port]};
              if (write) begin
                drop_count[port] = '0;
              end
            end else if (write) begin
              table_entry[port][index] = wdata;
              port_writes++;
              written_index.push_back(index);
              cfg_rdata[port] = '0;
            end else begin
              cfg_rdata[port] = table_entry[port][index];
            end
            @(posedge core_clk);
            #1;
            cfg_done[port] = 1'b0;
          end
        join_none
      end
    end
  end

  // one transfer, ended early by a fabric reset
  task automatic transfer(input bit write, input logic [13:0] address, input logic [2:0] size,
                          input logic [31:0] wdata, output logic [31:0] rdata, output bit error,
                          output int waits);
    bit first_error = 1'b0;
    @(negedge fab_clk);
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = write;
    hsize = size;
    @(posedge fab_clk);
    @(negedge fab_clk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = wdata;
    waits = 0;
    forever begin
      @(posedge fab_clk);
      if (!fab_rst_n) begin
        error = 1'b1;
        break;
      end
      if (hreadyout) begin
        error = hresp;
        rdata = hrdata;
        if (hresp && !first_error) begin
          fail("ERROR response without its first cycle");
        end
        break;
      end
      if (hresp) begin
        first_error = 1'b1;
      end else if (first_error) begin
        fail("ERROR response broken");
      end
      waits++;
    end
  endtask

  int most_waits = 0;

  task automatic write_word(input logic [13:0] address, input logic [31:0] data, input bit expect_error);
    logic [31:0] rdata;
    bit error;
    int waits;
    transfer(1'b1, address, 3'b010, data, rdata, error, waits);
    checks++;
    if (error != expect_error) begin
      fail($sformatf("write %h: response %0d, expected %0d", address, error, expect_error));
    end
    if (!error && waits > most_waits) begin
      most_waits = waits;
    end
    if (!error && waits > MAX_WAITS) begin
      fail($sformatf("write %h took %0d wait states", address, waits));
    end
  endtask

  task automatic read_word(input logic [13:0] address, input logic [31:0] expected, input bit expect_error);
    logic [31:0] rdata;
    bit error;
    int waits;
    transfer(1'b0, address, 3'b010, '0, rdata, error, waits);
    checks++;
    if (error != expect_error) begin
      fail($sformatf("read %h: response %0d, expected %0d", address, error, expect_error));
    end else if (!error && rdata != expected) begin
      fail($sformatf("read %h: %h, expected %h", address, rdata, expected));
    end
    if (!error && waits > most_waits) begin
      most_waits = waits;
    end
    if (!error && waits > MAX_WAITS) begin
      fail($sformatf("read %h took %0d wait states", address, waits));
    end
  endtask

  task automatic expect_refused(input bit write, input logic [13:0] address, input logic [2:0] size, string what);
    logic [31:0] rdata;
    bit error;
    int waits;
    int accesses = port_accesses;
    transfer(write, address, size, 32'hdead_beef, rdata, error, waits);
    checks++;
    if (!error) begin
      fail($sformatf("%s: %h answered OKAY", what, address));
    end
    if (port_accesses != accesses) begin
      fail($sformatf("%s: %h reached a partition", what, address));
    end
  endtask

  task automatic release_core();
    @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  task automatic wait_ready();
    do begin
      @(posedge fab_clk);
    end while (!u_ahb.ready_sync);
  endtask

  localparam logic [13:0] GROUP_BASE = 14'h2000;
  localparam logic [13:0] DROP_BASE = 14'h3000;

  function automatic logic [13:0] segment_lo(int port, int index);
    return 14'(port * 'h800 + index * 8);
  endfunction

  function automatic logic [13:0] group_count(int group);
    return GROUP_BASE + 14'(group * 8);
  endfunction

  initial begin
    logic [31:0] rdata;
    bit error;
    int waits;
    int normal_delay;

    if ($value$plusargs("port_delay=%d", port_delay)) begin
      $display("partitions answer after %0d cycles", port_delay);
    end
    normal_delay = port_delay;
    repeat (5) @(posedge fab_clk);
    fab_rst_n = 1'b1;
    repeat (3) @(posedge fab_clk);

    // first access while the core is in reset, then while its tables clear
    expect_refused(1'b0, group_count(1), 3'b010, "core in reset");
    release_core();
    repeat (20) @(posedge core_clk);
    expect_refused(1'b1, group_count(1), 3'b010, "core clearing");
    wait_ready();
    read_word(group_count(1), 32'd0, 1'b0);

    // idle and busy transfers
    @(negedge fab_clk);
    hsel = 1'b1;
    htrans = 2'b00;
    @(posedge fab_clk);
    @(negedge fab_clk);
    htrans = 2'b01;
    @(posedge fab_clk);
    checks++;
    if (!hreadyout || hresp) begin
      fail("idle transfer not answered OKAY at once");
    end
    @(negedge fab_clk);
    hsel = 1'b0;
    htrans = 2'b00;
    @(posedge fab_clk);
    checks++;
    if (!hreadyout || hresp) begin
      fail("busy transfer not answered OKAY at once");
    end

    // segment entries through the staging register
    for (int port = 0; port < PORTS; port++) begin
      for (int index = 0; index < 256; index += 85) begin
        automatic logic [31:0] low = 32'h1000_0000 * port + 32'(index) * 32'h0101;
        automatic logic [31:0] high = {1'b1, 1'b1, 28'(index * 64 + port), 2'(port)};
        write_word(segment_lo(port, index), low, 1'b0);
        write_word(segment_lo(port, index) + 14'd4, high, 1'b0);
        checks++;
        if (table_entry[port][index] != {high, low}) begin
          fail($sformatf("entry %0d of port %0d holds %h", index, port, table_entry[port][index]));
        end
        read_word(segment_lo(port, index), low, 1'b0);
        read_word(segment_lo(port, index) + 14'd4, high, 1'b0);
      end
    end

    // group counters, unused bits read 0
    write_word(group_count(9), 32'hffff_ffff, 1'b0);
    read_word(group_count(9), 32'h003f_ffff, 1'b0);
    write_word(group_count(200) + 14'd4, 32'h8012_3456, 1'b0);
    read_word(group_count(200) + 14'd4, 32'h8012_3456 & 32'h803f_ffff, 1'b0);
    write_word(group_count(200) + 14'd4, 32'h0000_0010, 1'b0);
    read_word(group_count(200) + 14'd4, 32'h0000_0010, 1'b0);

    // drop counters, cleared by any write
    for (int port = 0; port < PORTS; port++) begin
      read_word(DROP_BASE + 14'(4 * port), 32'(1000 + port), 1'b0);
    end
    write_word(DROP_BASE + 14'd8, 32'h1234_5678, 1'b0);
    read_word(DROP_BASE + 14'd8, 32'd0, 1'b0);
    read_word(DROP_BASE + 14'd12, 32'd1003, 1'b0);

    // refused accesses have no effect
    expect_refused(1'b1, group_count(9), 3'b000, "byte size");
    expect_refused(1'b1, group_count(9), 3'b001, "halfword size");
    expect_refused(1'b0, group_count(9), 3'b011, "doubleword size");
    expect_refused(1'b1, group_count(9) + 14'd2, 3'b010, "unaligned");
    expect_refused(1'b1, 14'h2800, 3'b010, "unmapped");
    expect_refused(1'b0, 14'h2ffc, 3'b010, "unmapped");
    expect_refused(1'b1, 14'h3010, 3'b010, "unmapped");
    expect_refused(1'b0, 14'h3ffc, 3'b010, "unmapped");
    expect_refused(1'b1, segment_lo(1, 3) + 14'd1, 3'b010, "unaligned");
    read_word(group_count(9), 32'h003f_ffff, 1'b0);

    // core reset in the middle of an access
    port_delay = 40;
    fork
      transfer(1'b0, segment_lo(2, 7), 3'b010, '0, rdata, error, waits);
      begin
        repeat (6) @(posedge core_clk);
        core_rst_n = 1'b0;
        repeat (8) @(posedge core_clk);
        release_core();
      end
    join
    checks++;
    if (!error) begin
      fail("access cut by a core reset answered OKAY");
    end
    port_delay = normal_delay;
    expect_refused(1'b0, segment_lo(2, 7), 3'b010, "core clearing after a reset");
    wait_ready();
    read_word(segment_lo(0, 0), 32'd0, 1'b0);
    read_word(DROP_BASE, 32'd1000, 1'b0);

    // fabric reset in the middle of a slow write, then a different access at once
    write_word(group_count(33), 32'd777, 1'b0);
    port_delay = 30;
    written_index.delete();
    fork
      transfer(1'b1, segment_lo(3, 5) + 14'd4, 3'b010, 32'h0000_00ab, rdata, error, waits);
      begin
        repeat (6) @(posedge fab_clk);
        fab_rst_n = 1'b0;
      end
    join
    @(negedge fab_clk);
    hsel = 1'b0;
    htrans = 2'b00;
    repeat (4) @(posedge fab_clk);
    fab_rst_n = 1'b1;
    repeat (2) @(posedge fab_clk);
    port_delay = normal_delay;
    read_word(group_count(33), 32'd777, 1'b0);
    transfer(1'b0, segment_lo(3, 5) + 14'd4, 3'b010, '0, rdata, error, waits);
    checks++;
    if (error || (rdata != 32'd0 && rdata != 32'h0000_00ab)) begin
      fail($sformatf("entry after a write cut by a fabric reset: %h, error %0d", rdata, error));
    end
    checks++;
    if (written_index.size() > 1 || (written_index.size() == 1 && written_index[0] != 8'd5)) begin
      fail("a write cut by a fabric reset reached another entry");
    end

    // fabric reset in the middle of a fast write, read twice after it
    for (int hold = 2; hold <= 8; hold++) begin
      automatic logic [31:0] first;
      automatic logic [31:0] second;
      write_word(group_count(200), 32'd0, 1'b0);
      fork
        transfer(1'b1, group_count(200), 3'b010, 32'h155, rdata, error, waits);
        begin
          repeat (hold) @(posedge fab_clk);
          #100;
          fab_rst_n = 1'b0;
          #8000;
          @(posedge fab_clk);
          #100;
          fab_rst_n = 1'b1;
        end
      join
      @(negedge fab_clk);
      hsel = 1'b0;
      htrans = 2'b00;
      transfer(1'b0, group_count(200), 3'b010, '0, first, error, waits);
      transfer(1'b0, group_count(200), 3'b010, '0, second, error, waits);
      checks++;
      if (first != second || (first != 32'h0 && first != 32'h155)) begin
        fail($sformatf("reset %0d cycles into a write: reads %h then %h", hold, first, second));
      end
    end

    // fabric reset while idle, then a write whose address phase comes at the first edge after the release, and
    // one at the second
    for (int delay = 0; delay < 2; delay++) begin
      @(negedge fab_clk);
      fab_rst_n = 1'b0;
      repeat (4) @(posedge fab_clk);
      #100;
      fab_rst_n = 1'b1;
      repeat (delay) @(posedge fab_clk);
      write_word(group_count(34), 32'(40 + delay), 1'b0);
      read_word(group_count(34), 32'(40 + delay), 1'b0);
    end
    read_word(group_count(33), 32'd777, 1'b0);

    $display("most wait states %0d", most_waits);
    if (errors != 0) begin
      $fatal(1, "ahb_tb FAILED with %0d errors in %0d checks", errors, checks);
    end
    $display("ahb_tb PASSED %0d checks", checks);
    $finish;
  end

endmodule
