module rx_path
  import rsl_pkg::*;
(
  input  logic                 lnk_clk_full,
  input  logic                 lnk_clk_half,
  input  logic                 lnk_rst_n,
  input  logic                 lnk_rate_half,
  input  logic                 lnk_flit_valid,
  input  logic                 lnk_flit_head,
  input  logic [FLIT_BITS-1:0] lnk_flit_data,
  output logic                 lnk_credit,
  output logic                 lnk_credit_ready,
  output logic                 lnk_credit_half,

  input  logic                 core_clk,
  input  logic                 core_rst_n,
  input  logic                 tbl_clearing,
  output logic                 core_gclk,
  output logic                 rx_flush,
  output logic                 ing_valid,
  output logic                 ing_head,
  output logic [FLIT_BITS-1:0] ing_data,
  input  logic                 ing_ready,

  output logic                 rx_clk,
  output logic                 rx_gclk,
  output logic                 en_full,
  output logic                 en_half
);

  logic                        rx_rst_in_n;
  logic                        rx_rst_n;
  logic                        rate_select;
  logic                        write_clock_enable;
  logic                        cap_valid;
  logic                        cap_head;
  logic [FLIT_BITS-1:0]        cap_data;
  logic [INGRESS_PTR_BITS-1:0] rx_read_ptr;
  logic                        core_clk_free;
  logic                        core_rst_sync_n;
  logic                        link_rst_core_n;
  logic                        core_ready;
  logic                        ing_idle;
  logic                        core_clock_enable;

  // receive side as in the partition
  rsl_rx_clk u_rx_clk (
    .lnk_clk_full       (lnk_clk_full),
    .lnk_clk_half       (lnk_clk_half),
    .lnk_rst_n          (lnk_rst_n),
    .rate_select        (rate_select),
    .scan_clk           (1'b0),
    .test_mode          (1'b0),
    .scan_en            (1'b0),
    .write_clock_enable (write_clock_enable),
    .rx_clk             (rx_clk),
    .rx_gclk            (rx_gclk),
    .en_full            (en_full),
    .en_half            (en_half)
  );

  assign rx_rst_in_n = lnk_rst_n && core_rst_n;

  rsl_rst_sync u_rx_rst (
    .clk       (rx_clk),
    .rst_in_n  (rx_rst_in_n),
    .rst_out_n (rx_rst_n)
  );

  rsl_rx_capture u_rx_capture (
    .rx_clk             (rx_clk),
    .rx_rst_n           (rx_rst_n),
    .scan_en            (1'b0),
    .lnk_rate_half      (lnk_rate_half),
    .lnk_flit_valid     (lnk_flit_valid),
    .lnk_flit_head      (lnk_flit_head),
    .lnk_flit_data      (lnk_flit_data),
    .lnk_credit         (lnk_credit),
    .lnk_credit_ready   (lnk_credit_ready),
    .lnk_credit_half    (lnk_credit_half),
    .en_half            (en_half),
    .rate_select        (rate_select),
    .write_clock_enable (write_clock_enable),
    .cap_valid          (cap_valid),
    .cap_head           (cap_head),
    .cap_data           (cap_data),
    .rx_read_ptr        (rx_read_ptr),
    .core_ready         (core_ready)
  );

  // core clock, resets and root gate as in the partition
  rsl_clkmux_test u_core_test (
    .clk       (core_clk),
    .scan_clk  (1'b0),
    .test_mode (1'b0),
    .clk_out   (core_clk_free)
  );

  rsl_rst_sync u_core_rst (
    .clk       (core_clk_free),
    .rst_in_n  (core_rst_n),
    .rst_out_n (core_rst_sync_n)
  );

  rsl_rst_sync u_link_rst_core (
    .clk       (core_clk_free),
    .rst_in_n  (lnk_rst_n),
    .rst_out_n (link_rst_core_n)
  );

  always_ff @(posedge core_clk_free) begin
    if (!core_rst_sync_n) begin
      core_clock_enable <= 1'b1;
    end else begin
      core_clock_enable <= !ing_idle || tbl_clearing;
    end
  end

  rsl_clkgate u_core_root (
    .clk         (core_clk_free),
    .enable      (core_clock_enable),
    .test_enable (1'b0),
    .gated_clk   (core_gclk)
  );

  rsl_ingress u_ingress (
    .rx_clk          (rx_clk),
    .rx_gclk         (rx_gclk),
    .rx_rst_n        (rx_rst_n),
    .cap_valid       (cap_valid),
    .cap_head        (cap_head),
    .cap_data        (cap_data),
    .rx_read_ptr     (rx_read_ptr),
    .core_clk_free   (core_clk_free),
    .core_gclk       (core_gclk),
    .core_rst_n      (core_rst_sync_n),
    .link_rst_core_n (link_rst_core_n),
    .scan_en         (1'b0),
    .tbl_clearing    (tbl_clearing),
    .rx_flush        (rx_flush),
    .core_ready      (core_ready),
    .ing_idle        (ing_idle),
    .ing_valid       (ing_valid),
    .ing_head        (ing_head),
    .ing_data        (ing_data),
    .ing_ready       (ing_ready)
  );

endmodule
