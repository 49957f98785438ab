module rsl_tb_ntf
  import rsl_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        valid,
  input  logic [7:0]  group,
  output logic        ready,
  input  sink_cfg_t   cfg,
  input  int unsigned seed
);

  bit seen_valid;
  bit seen_ready;
  bit [7:0] seen_group;
  bit reset_hit;
  int reset_edges;
  int stall_left;
  bit [63:0] random_state;
  longint taken;
  longint stalled;

  initial begin
    ready = 0;
    seen_valid = 0;
    seen_ready = 0;
    seen_group = 0;
    reset_hit = 0;
    reset_edges = 0;
    stall_left = 0;
    taken = 0;
    stalled = 0;
    random_state = 1;
    #0.001;
    random_state = seed_state(seed, 200);
    forever begin
      @(posedge clk);
      #0.05;
      drive_step();
      @(negedge clk);
      sample_step();
    end
  end

  always @(negedge rst_n) begin
    reset_hit = 1;
  end

  always @(posedge clk) begin
    if (rst_n) begin
      reset_edges = 0;
    end else begin
      reset_edges++;
    end
  end

  function automatic int unsigned draw(int unsigned range);
    random_state = next_state(random_state);
    return range == 0 ? 0 : int'(random_state[63:32] % range);
  endfunction

  function automatic void fail(string text);
    rsl_tb.u_scoreboard.fail($sformatf("notifications: %s", text));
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
        if (draw(1000) < 20) begin
          stall_left = 1 + int'(draw(int'(cfg.stall_max)));
          return 0;
        end
        return draw(100) < cfg.percent;
      end
    endcase
  endfunction

  task automatic drive_step();
    if (!rst_n || reset_hit) begin
      reset_hit = 0;
      seen_valid = 0;
      ready = next_ready();
      return;
    end
    if (seen_valid && seen_ready) begin
      rsl_tb.u_scoreboard.notify_taken(int'(seen_group));
      taken++;
    end
    ready = next_ready();
  endtask

  task automatic sample_step();
    longint cycle;
    cycle = rsl_tb.u_scoreboard.cycle;
    if (!rst_n) begin
      if (reset_edges >= 2 && valid) begin
        fail("ntf_valid high while the core is in reset");
      end
      seen_valid = 0;
      return;
    end

    if (seen_valid && !seen_ready) begin
      if (!valid) begin
        fail($sformatf("notification of group %0d withdrawn before it was taken", seen_group));
      end else if (group != seen_group) begin
        fail($sformatf("notification of group %0d changed to group %0d before it was taken", seen_group, group));
      end
    end else if (valid) begin
      rsl_tb.u_scoreboard.notify_offer(int'(group), cycle);
    end
    rsl_tb.u_scoreboard.sink_status(cycle, valid, group, ready);
    if (valid && !ready) begin
      stalled++;
    end

    seen_valid = valid;
    seen_ready = ready;
    seen_group = group;
  endtask

endmodule
