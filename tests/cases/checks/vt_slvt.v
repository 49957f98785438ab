module vt_sample(clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
  wire a_fast;
  wire b_fast;
  wire sum;
  wire sum_fast;
  wire held;
  wire [63:0] read_data;

  TAPCELL_ASAP7_75t_R tap_0 ();
  TAPCELL_ASAP7_75t_R tap_1 ();
  BUFx2_ASAP7_75t_SL input_a (
    .A(a),
    .Y(a_fast)
  );
  BUFx2_ASAP7_75t_SL input_b (
    .A(b),
    .Y(b_fast)
  );
  XOR2xp5_ASAP7_75t_R logic_sum (
    .A(a_fast),
    .B(b_fast),
    .Y(sum)
  );
  INVx2_ASAP7_75t_SL logic_fast (
    .A(sum),
    .Y(sum_fast)
  );
  DFFHQNx1_ASAP7_75t_R register (
    .CLK(clk),
    .D(sum_fast),
    .QN(held)
  );
  INVx1_ASAP7_75t_L output_inv (
    .A(held),
    .Y(y)
  );
  fakeram_256x64 memory (
    .clk(clk),
    .addr_in({ a, b, a, b, a, b, a, b }),
    .rd_out(read_data)
  );
endmodule
