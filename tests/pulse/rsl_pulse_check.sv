module rsl_pulse_check #(
  parameter real MIN_NS = 0.4,
  parameter real FROM_NS = 30.0
) (
  input logic clk
);

  realtime last_edge;
  realtime narrowest;
  longint phases;
  bit started;

  initial begin
    last_edge = 0;
    narrowest = 1.0e9;
    phases = 0;
    started = 0;
  end

  // judge every phase that ends after the power-up reset
  always @(clk) begin
    if (started && $realtime > FROM_NS) begin
      phases++;
      if ($realtime - last_edge < narrowest) begin
        narrowest = $realtime - last_edge;
      end
      if ($realtime - last_edge < MIN_NS - 0.0005) begin
        $error("%m: %s phase of %0.3f ns ends at %0.3f ns", clk ? "low" : "high", $realtime - last_edge, $realtime);
      end
    end
    started = 1;
    last_edge = $realtime;
  end

  final begin
    $display("%m: %0d phases, narrowest %0.3f ns", phases, narrowest);
  end

endmodule
