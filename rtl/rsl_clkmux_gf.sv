module rsl_clkmux_gf (
  input  logic clk_full,
  input  logic clk_half,
  input  logic rst_n,
  input  logic sel_half,
  output logic clk_out,
  output logic en_full,
  output logic en_half
);

  logic sel_full_side_1;
  logic sel_full_side;
  logic half_on_full_side_1;
  logic half_on_full_side;
  logic sel_half_side_1;
  logic sel_half_side;
  logic full_on_half_side_1;
  logic full_on_half_side;
  logic gated_full;
  logic gated_half;

  // full-rate side
  // reset selects the full clock, so the receive logic is clocked while it is held in reset
  always_ff @(posedge clk_full or negedge rst_n) begin
    if (!rst_n) begin
      sel_full_side_1 <= 1'b0;
      sel_full_side <= 1'b0;
      half_on_full_side_1 <= 1'b0;
      half_on_full_side <= 1'b0;
      en_full <= 1'b1;
    end else begin
      sel_full_side_1 <= sel_half;
      sel_full_side <= sel_full_side_1;
      half_on_full_side_1 <= en_half;
      half_on_full_side <= half_on_full_side_1;
      en_full <= !sel_full_side && !half_on_full_side;
    end
  end

  // half-rate side
  always_ff @(posedge clk_half or negedge rst_n) begin
    if (!rst_n) begin
      sel_half_side_1 <= 1'b0;
      sel_half_side <= 1'b0;
      full_on_half_side_1 <= 1'b1;
      full_on_half_side <= 1'b1;
      en_half <= 1'b0;
    end else begin
      sel_half_side_1 <= sel_half;
      sel_half_side <= sel_half_side_1;
      full_on_half_side_1 <= en_full;
      full_on_half_side <= full_on_half_side_1;
      en_half <= sel_half_side && !full_on_half_side;
    end
  end

  // each input is stopped low by its own latch before the other starts
  ICGx2_ASAP7_75t_L u_gate_full (
    .CLK  (clk_full),
    .ENA  (en_full),
    .SE   (1'b0),
    .GCLK (gated_full)
  );

  ICGx2_ASAP7_75t_L u_gate_half (
    .CLK  (clk_half),
    .ENA  (en_half),
    .SE   (1'b0),
    .GCLK (gated_half)
  );

  OR2x2_ASAP7_75t_L u_join (
    .A (gated_full),
    .B (gated_half),
    .Y (clk_out)
  );

endmodule
