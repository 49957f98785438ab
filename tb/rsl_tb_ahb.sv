module rsl_tb_ahb
  import rsl_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  output logic        hsel,
  output logic [31:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [2:0]  hburst,
  output logic [3:0]  hprot,
  output logic [31:0] hwdata,
  input  logic [31:0] hrdata,
  input  logic        hreadyout,
  input  logic        hresp,
  input  int unsigned seed
);

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] BUSY = 2'b01;
  localparam logic [1:0] NONSEQ = 2'b10;

  bit busy;
  bit reset_hit;
  bit [63:0] random_state;
  longint accesses;
  longint errors_seen;
  int longest_wait;

  initial begin
    hsel = 0;
    haddr = 0;
    htrans = IDLE;
    hwrite = 0;
    hsize = 3'd2;
    hburst = 0;
    hprot = 0;
    hwdata = 0;
    busy = 0;
    reset_hit = 0;
    accesses = 0;
    errors_seen = 0;
    longest_wait = 0;
    random_state = 1;
    #0.001;
    random_state = seed_state(seed, 300);
  end

  always @(negedge rst_n) begin
    reset_hit = 1;
  end

  function automatic int unsigned draw(int unsigned range);
    random_state = next_state(random_state);
    return range == 0 ? 0 : int'(random_state[63:32] % range);
  endfunction

  function automatic void fail(string text);
    rsl_tb.u_scoreboard.fail($sformatf("ahb: %s", text));
  endfunction

  // a group write may also wait while the sink holds back a notification, so that time is added to its bound
  function automatic int wait_limit(bit group_write, longint stall_start);
    real held_ns;
    if (!group_write) begin
      return 32;
    end
    held_ns = real'(rsl_tb.u_ntf.stalled - stall_start) * rsl_tb.core_period;
    return 32 + int'($ceil(held_ns / 1.25)) + 1;
  endfunction

  task automatic release_bus();
    hsel = 0;
    htrans = IDLE;
    hwrite = 0;
    busy = 0;
  endtask

  // one single transfer, abandoned when the fabric reset cuts it
  task automatic transfer(input bit write, input bit [31:0] address, input bit [31:0] wdata, input bit [2:0] size,
                          output bit [31:0] rdata, output bit error, output bit aborted);
    rdata = 0;
    error = 0;
    aborted = 0;
    while (busy) begin
      @(posedge clk);
    end
    busy = 1;
    @(posedge clk);
    #0.05;
    reset_hit = 0;
    if (!rst_n) begin
      aborted = 1;
      release_bus();
      return;
    end
    rsl_tb.u_scoreboard.group_access(address, 1);
    perform(write, address, wdata, size, rdata, error, aborted);
    rsl_tb.u_scoreboard.group_access(address, 0);
  endtask

  // the address phase is driven as the fabric reset is released, so that the first edge after the release samples it
  task automatic transfer_at_release(input bit write, input bit [31:0] address, input bit [31:0] wdata,
                                     output bit [31:0] rdata, output bit error, output bit aborted);
    rdata = 0;
    error = 0;
    aborted = 0;
    busy = 1;
    wait (!rst_n);
    wait (rst_n);
    reset_hit = 0;
    rsl_tb.u_scoreboard.group_access(address, 1);
    perform(write, address, wdata, 3'd2, rdata, error, aborted);
    rsl_tb.u_scoreboard.group_access(address, 0);
  endtask

  task automatic perform(input bit write, input bit [31:0] address, input bit [31:0] wdata, input bit [2:0] size,
                         output bit [31:0] rdata, output bit error, output bit aborted);
    int waits;
    bit error_first;
    bit group_write;
    longint stall_start;

    // address phase
    group_write = write && address[13:11] == 3'b100;
    stall_start = rsl_tb.u_ntf.stalled;
    hsel = 1;
    haddr = address;
    htrans = NONSEQ;
    hwrite = write;
    hsize = size;
    hburst = draw(4) == 0 ? 3'd1 : 3'd0;
    hprot = 4'(draw(16));
    hwdata = 32'(draw(32'hffffffff));
    waits = 0;
    forever begin
      @(negedge clk);
      if (!rst_n || reset_hit) begin
        aborted = 1;
        release_bus();
        return;
      end
      if (hreadyout) begin
        break;
      end
      waits++;
      if (waits > 64) begin
        fail($sformatf("address phase of 0x%04h never accepted", address));
        release_bus();
        aborted = 1;
        return;
      end
      @(posedge clk);
      #0.05;
    end

    // data phase
    @(posedge clk);
    #0.05;
    hsel = 0;
    htrans = IDLE;
    hwrite = 0;
    haddr = 32'(draw(32'hffffffff));
    hwdata = write ? wdata : 32'(draw(32'hffffffff));
    waits = 0;
    error_first = 0;
    forever begin
      @(negedge clk);
      if (!rst_n || reset_hit) begin
        aborted = 1;
        release_bus();
        return;
      end
      if (hreadyout) begin
        break;
      end
      if (hresp) begin
        error_first = 1;
      end else if (error_first) begin
        fail($sformatf("ERROR response of 0x%04h dropped HRESP before HREADYOUT", address));
      end
      waits++;
      if (waits > wait_limit(group_write, stall_start) + 8) begin
        fail($sformatf("access to 0x%04h still waiting after %0d cycles", address, waits));
        release_bus();
        aborted = 1;
        return;
      end
      @(posedge clk);
      #0.05;
    end

    error = hresp;
    rdata = hrdata;
    accesses++;
    if (error) begin
      errors_seen++;
      if (!error_first) begin
        fail($sformatf("ERROR response of 0x%04h took one cycle", address));
      end
    end else if (error_first) begin
      fail($sformatf("access to 0x%04h raised HRESP and then ended OKAY", address));
    end
    if (!error && waits > longest_wait) begin
      longest_wait = waits;
    end
    if (waits > wait_limit(group_write, stall_start)) begin
      fail($sformatf("access to 0x%04h took %0d wait states", address, waits));
    end
    busy = 0;
  endtask

  // IDLE or BUSY in the address phase must get a zero-wait OKAY
  task automatic empty_transfer(input bit [1:0] kind, input bit [31:0] address);
    while (busy) begin
      @(posedge clk);
    end
    busy = 1;
    @(posedge clk);
    #0.05;
    hsel = 1;
    haddr = address;
    htrans = kind;
    hwrite = draw(2) != 0;
    hsize = 3'd2;
    @(negedge clk);
    if (!hreadyout) begin
      fail($sformatf("%s transfer not accepted at once", kind == IDLE ? "IDLE" : "BUSY"));
    end
    @(posedge clk);
    #0.05;
    hsel = 0;
    htrans = IDLE;
    @(negedge clk);
    if (!hreadyout || hresp) begin
      fail($sformatf("%s transfer did not get a zero-wait OKAY", kind == IDLE ? "IDLE" : "BUSY"));
    end
    busy = 0;
  endtask

endmodule
