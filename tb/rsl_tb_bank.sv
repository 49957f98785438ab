module rsl_tb_bank
  import rsl_tb_pkg::*;
#(
  parameter int CHANNEL = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         valid,
  input  logic [33:0]  addr,
  input  logic [7:0]   group,
  input  logic [511:0] data,
  input  logic [63:0]  be,
  output logic         ready,
  output logic         ack,
  input  bank_cfg_t    cfg,
  input  int unsigned  seed
);

  bit [511:0] memory_data [bit [33:0]];
  bit [63:0]  memory_written [bit [33:0]];

  longint ack_due [$];
  longint last_due;
  int permits;
  int stall_left;
  bit [63:0] random_state;

  // what the channel showed in the cycle before the last edge
  bit seen_valid;
  bit seen_ready;
  bit [33:0] seen_addr;
  bit [7:0] seen_group;
  bit [511:0] seen_data;
  bit [63:0] seen_be;
  bit reset_hit;
  int reset_edges;

  longint transfers;
  longint acks;
  int most_outstanding;

  initial begin
    ready = 0;
    ack = 0;
    last_due = 0;
    permits = 0;
    stall_left = 0;
    seen_valid = 0;
    seen_ready = 0;
    reset_hit = 0;
    reset_edges = 0;
    transfers = 0;
    acks = 0;
    most_outstanding = 0;
    random_state = 1;
    #0.001;
    random_state = seed_state(seed, 100 + CHANNEL);
    forever begin
      @(posedge clk);
      #0.05;
      drive_step();
      @(negedge clk);
      sample_step();
    end
  end

  // the bank side is reset with the core
  always @(negedge rst_n) begin
    reset_hit = 1;
    ack_due.delete();
  end

  function automatic int unsigned draw(int unsigned range);
    random_state = next_state(random_state);
    return range == 0 ? 0 : int'(random_state[63:32] % range);
  endfunction

  function automatic void fail(string text);
    rsl_tb.u_scoreboard.fail($sformatf("channel %0d: %s", CHANNEL, text));
  endfunction

  function automatic int outstanding();
    return ack_due.size();
  endfunction

  // with cfg.hold set, each acknowledgment waits for a permit, given by the bench in the cycle before it is driven
  function automatic void permit(int count);
    permits += count;
  endfunction

  function automatic bit next_ready();
    case (int'(cfg.mode))
      READY_ALWAYS: begin
        return 1;
      end
      READY_RANDOM: begin
        return draw(100) < cfg.percent;
      end
      default: begin
        if (stall_left > 0) begin
          stall_left--;
          return 0;
        end
        if (draw(1000) < 15) begin
          stall_left = 1 + int'(draw(int'(cfg.stall_max)));
          return 0;
        end
        return draw(100) < cfg.percent;
      end
    endcase
  endfunction

  task automatic drive_step();
    longint cycle;
    longint due;
    int span;

    cycle = rsl_tb.u_scoreboard.cycle;
    if (!rst_n || reset_hit) begin
      reset_hit = 0;
      seen_valid = 0;
      ack = 0;
      permits = 0;
      ready = next_ready();
      last_due = cycle;
      return;
    end

    if (seen_valid && seen_ready) begin
      if (!memory_data.exists(seen_addr)) begin
        memory_data[seen_addr] = 0;
        memory_written[seen_addr] = 0;
      end
      memory_data[seen_addr] = (memory_data[seen_addr] & ~byte_mask(seen_be)) | (seen_data & byte_mask(seen_be));
      memory_written[seen_addr] |= seen_be;
      void'(rsl_tb.u_scoreboard.transfer(CHANNEL, seen_addr, seen_group, seen_data, seen_be));
      transfers++;
      span = int'(cfg.ack_max) - int'(cfg.ack_min) + 1;
      due = cycle + longint'(cfg.ack_min) + longint'(draw(span > 0 ? span : 1)) - 1;
      if (due <= last_due) begin
        due = last_due + 1;
      end
      if (due < cycle) begin
        due = cycle;
      end
      last_due = due;
      ack_due.push_back(due);
    end

    if (ack_due.size() > 0 && ack_due[0] <= cycle && (!cfg.hold || permits > 0)) begin
      if (cfg.hold) begin
        permits--;
      end
      void'(ack_due.pop_front());
      ack = 1;
      acks++;
      rsl_tb.u_scoreboard.ack(CHANNEL, cycle + 1);
    end else begin
      ack = 0;
    end
    ready = next_ready();
  endtask

  task automatic sample_step();
    int in_flight;

    if (!rst_n) begin
      if (reset_edges >= 2 && valid) begin
        fail("wch_valid high while the core is in reset");
      end
      seen_valid = 0;
      return;
    end

    if (seen_valid && !seen_ready) begin
      if (!valid) begin
        fail($sformatf("line 0x%09h withdrawn before its transfer", seen_addr));
      end else if (addr != seen_addr || group != seen_group || data != seen_data || be != seen_be) begin
        fail($sformatf("line 0x%09h changed before its transfer", seen_addr));
      end
    end

    in_flight = ack_due.size() + (ack ? 1 : 0);
    if (in_flight > most_outstanding) begin
      most_outstanding = in_flight;
    end
    if (valid && in_flight >= 32) begin
      fail($sformatf("line offered with %0d lines unacknowledged", in_flight));
    end

    seen_valid = valid;
    seen_ready = ready;
    seen_addr = addr;
    seen_group = group;
    seen_data = data;
    seen_be = be;
  endtask

  always @(posedge clk) begin
    if (rst_n) begin
      reset_edges = 0;
    end else begin
      reset_edges++;
    end
  end

  task automatic check_image();
    foreach (memory_data[line]) begin
      rsl_tb.u_scoreboard.check_line(line, memory_data[line], memory_written[line]);
    end
  endtask

endmodule
