module rsl_sync2 #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage1 = '0;
  logic             held = 1'b0;

  // a new value resolves at the first edge or at the next, chosen at random
  always @(posedge clk) begin
    if (d != stage1 && !held && $urandom_range(1, 0) == 1) begin
      held <= 1'b1;
    end else begin
      stage1 <= d;
      held <= 1'b0;
    end
    q <= stage1;
  end

endmodule
