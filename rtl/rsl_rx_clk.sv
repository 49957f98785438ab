module rsl_rx_clk (
  input  logic lnk_clk_full,
  input  logic lnk_clk_half,
  input  logic lnk_rst_n,
  input  logic rate_select,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic scan_en,
  input  logic write_clock_enable,
  output logic rx_clk,
  output logic rx_gclk,
  output logic en_full,
  output logic en_half
);

  logic link_clk;

  // rate selection
  rsl_clkmux_gf u_gf (
    .clk_full (lnk_clk_full),
    .clk_half (lnk_clk_half),
    .rst_n    (lnk_rst_n),
    .sel_half (rate_select),
    .clk_out  (link_clk),
    .en_full  (en_full),
    .en_half  (en_half)
  );

  // test clock
  rsl_clkmux_test u_test (
    .clk       (link_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (rx_clk)
  );

  // ingress write side
  rsl_clkgate u_root (
    .clk         (rx_clk),
    .enable      (write_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (rx_gclk)
  );

endmodule
