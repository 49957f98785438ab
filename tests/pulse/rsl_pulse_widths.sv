module rsl_pulse_widths #(
  parameter real FROM_NS = 30.0,
  parameter real SETTLE_NS = 5.0
) (
  input logic clk,
  input logic switching
);

  int unsigned widths [string];
  realtime last_edge;
  realtime switch_end;
  bit started;

  initial begin
    last_edge = 0;
    switch_end = -1.0e9;
    started = 0;
  end

  // a phase counts as part of a switch while the port switches and for a few cycles after, so that the tree's
  // latency is covered
  always @(negedge switching) begin
    switch_end = $realtime;
  end

  // every phase that ends after the power-up reset, counted by its kind and its width in ps
  always @(clk) begin
    if (started && $realtime > FROM_NS && !$isunknown(clk)) begin
      widths[$sformatf("%s %s %0d", switching === 1'b1 || $realtime - switch_end < SETTLE_NS ? "switch" : "steady",
                       clk ? "low" : "high", int'(1000.0 * ($realtime - last_edge)))]++;
    end
    started = 1;
    last_edge = $realtime;
  end

  final begin
    foreach (widths[key]) begin
      $display("PULSE %m %s %0d", key, widths[key]);
    end
  end

endmodule
