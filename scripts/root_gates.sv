// Root clock gates and the link flits of the workload, printed as events for the idle power report. The names are
// those of the routed netlists.

module rsl_gate_watch #(
  parameter string NAME = ""
) (
  input logic clk,
  input logic gclk
);

  bit closed;
  realtime last_edge;

  initial begin
    closed = 0;
    last_edge = 0;
  end

  // A gate counts as closed from the first ungated edge. The check waits a picosecond, because the gated edge
  // follows the free one in the same time step.
  always @(posedge clk) begin
    #0.001;
    if (gclk === 1'b1) begin
      if (closed) begin
        $display("GATE %s open %0.3f", NAME, $realtime - 0.001);
      end
      closed = 0;
      last_edge = $realtime - 0.001;
    end else if (!closed) begin
      closed = 1;
      $display("GATE %s close %0.3f last_edge %0.3f", NAME, $realtime - 0.001, last_edge);
    end
  end

endmodule

module rsl_flit_watch #(
  parameter int PORT = 0
) (
  input logic clk_full,
  input logic clk_half,
  input logic rate_half,
  input logic valid,
  input logic ready
);

  bit flowing;
  realtime last_flit;

  initial begin
    flowing = 0;
    last_flit = 0;
  end

  // a flit is taken at an edge of the clock that the port reports, with valid and ready both high
  task automatic take();
    if (valid === 1'b1 && ready === 1'b1) begin
      flowing = 1;
      last_flit = $realtime;
    end else if (flowing) begin
      flowing = 0;
      $display("FLIT %0d last %0.3f", PORT, last_flit);
    end
  endtask

  always @(posedge clk_full) begin
    if (rate_half !== 1'b1) begin
      take();
    end
  end

  always @(posedge clk_half) begin
    if (rate_half === 1'b1) begin
      take();
    end
  end

endmodule

module rsl_root_gates;

  rsl_gate_watch #("top line") u_line (
    .clk  (rsl_tb.dut.\u_line_gate.u_icg .CLK),
    .gclk (rsl_tb.dut.\u_line_gate.u_icg .GCLK)
  );

  rsl_gate_watch #("u_port0 core") u_core0 (
    .clk  (rsl_tb.dut.u_port0.\u_core_root.u_icg .CLK),
    .gclk (rsl_tb.dut.u_port0.\u_core_root.u_icg .GCLK)
  );
  rsl_gate_watch #("u_port1 core") u_core1 (
    .clk  (rsl_tb.dut.u_port1.\u_core_root.u_icg .CLK),
    .gclk (rsl_tb.dut.u_port1.\u_core_root.u_icg .GCLK)
  );
  rsl_gate_watch #("u_port2 core") u_core2 (
    .clk  (rsl_tb.dut.u_port2.\u_core_root.u_icg .CLK),
    .gclk (rsl_tb.dut.u_port2.\u_core_root.u_icg .GCLK)
  );
  rsl_gate_watch #("u_port3 core") u_core3 (
    .clk  (rsl_tb.dut.u_port3.\u_core_root.u_icg .CLK),
    .gclk (rsl_tb.dut.u_port3.\u_core_root.u_icg .GCLK)
  );

  rsl_gate_watch #("u_port0 receive") u_receive0 (
    .clk  (rsl_tb.dut.u_port0.\u_rx_clk.u_root.u_icg .CLK),
    .gclk (rsl_tb.dut.u_port0.\u_rx_clk.u_root.u_icg .GCLK)
  );
  rsl_gate_watch #("u_port1 receive") u_receive1 (
    .clk  (rsl_tb.dut.u_port1.\u_rx_clk.u_root.u_icg .CLK),
    .gclk (rsl_tb.dut.u_port1.\u_rx_clk.u_root.u_icg .GCLK)
  );
  rsl_gate_watch #("u_port2 receive") u_receive2 (
    .clk  (rsl_tb.dut.u_port2.\u_rx_clk.u_root.u_icg .CLK),
    .gclk (rsl_tb.dut.u_port2.\u_rx_clk.u_root.u_icg .GCLK)
  );
  rsl_gate_watch #("u_port3 receive") u_receive3 (
    .clk  (rsl_tb.dut.u_port3.\u_rx_clk.u_root.u_icg .CLK),
    .gclk (rsl_tb.dut.u_port3.\u_rx_clk.u_root.u_icg .GCLK)
  );

  for (genvar p = 0; p < 4; p++) begin : g_port
    rsl_flit_watch #(p) u_flits (
      .clk_full  (rsl_tb.lnk_clk_full[p]),
      .clk_half  (rsl_tb.lnk_clk_half[p]),
      .rate_half (rsl_tb.lnk_credit_half[p]),
      .valid     (rsl_tb.lnk_flit_valid[p]),
      .ready     (rsl_tb.lnk_credit_ready[p])
    );
  end

endmodule

bind rsl_tb rsl_root_gates u_root_gates ();
