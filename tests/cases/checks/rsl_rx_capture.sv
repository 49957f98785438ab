module rsl_rx_capture
  import rsl_pkg::*;
(
  input  logic                        rx_clk,
  input  logic                        rx_rst_n,
  input  logic                        scan_en,

  // link
  input  logic                        lnk_rate_half,
  input  logic                        lnk_flit_valid,
  input  logic                        lnk_flit_head,
  input  logic [FLIT_BITS-1:0]        lnk_flit_data,
  output logic                        lnk_credit,
  output logic                        lnk_credit_ready,
  output logic                        lnk_credit_half,

  // receive clock
  input  logic                        en_half,
  output logic                        rate_select,
  output logic                        write_clock_enable,

  // ingress write side
  output logic                        cap_valid,
  output logic                        cap_head,
  output logic [FLIT_BITS-1:0]        cap_data,
  input  logic [INGRESS_PTR_BITS-1:0] rx_read_ptr,

  // core side
  input  logic                        core_ready
);

  localparam int SLICES = 8;
  localparam int SLICE_BITS = FLIT_BITS / SLICES;

  logic                        rate_half_sync;
  logic                        core_ready_sync;
  logic                        ready_seen_low;
  logic                        switch_pending;
  logic                        flit_accept;
  logic [SLICES-1:0]           slice_clk;
  logic [INGRESS_PTR_BITS-1:0] credit_ptr;
  logic [INGRESS_PTR_BITS-1:0] credit_limit;
  logic                        credit_give;

  // synchronizers
  rsl_sync2 u_rate_sync (
    .clk (rx_clk),
    .d   (lnk_rate_half),
    .q   (rate_half_sync)
  );

  rsl_sync2 u_half_sync (
    .clk (rx_clk),
    .d   (en_half),
    .q   (lnk_credit_half)
  );

  rsl_sync2 u_ready_sync (
    .clk (rx_clk),
    .d   (core_ready),
    .q   (core_ready_sync)
  );

  // flit capture
  assign flit_accept = lnk_flit_valid && lnk_credit_ready;

  // the write root gate opens for the edge after a capture, and stays open in reset so the write pointer resets
  always_ff @(posedge rx_clk) begin
    if (!rx_rst_n) begin
      cap_valid <= 1'b0;
      write_clock_enable <= 1'b1;
    end else begin
      cap_valid <= flit_accept;
      write_clock_enable <= flit_accept;
    end
  end

  always_ff @(posedge rx_clk) begin
    cap_head <= lnk_flit_head;
  end

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    logic [SLICE_BITS-1:0] slice_data;

    rsl_clkgate u_gate (
      .clk         (rx_clk),
      .enable      (lnk_flit_valid),
      .test_enable (scan_en),
      .gated_clk   (slice_clk[slice])
    );

    always_ff @(posedge slice_clk[slice]) begin
      slice_data <= lnk_flit_data[slice*SLICE_BITS +: SLICE_BITS];
    end

    assign cap_data[slice*SLICE_BITS +: SLICE_BITS] = slice_data;
  end

  // credit return
  assign switch_pending = rate_half_sync != lnk_credit_half;
  // credits are returned up to the read pointer plus the buffer depth
  assign credit_limit = {!rx_read_ptr[INGRESS_PTR_BITS-1], rx_read_ptr[INGRESS_PTR_BITS-2:0]};
  assign credit_give = lnk_credit_ready && !switch_pending && (credit_ptr != credit_limit);

  always_ff @(posedge rx_clk) begin
    if (!rx_rst_n) begin
      lnk_credit <= 1'b0;
    end else begin
      credit_ptr <= credit_ptr + INGRESS_PTR_BITS'(credit_give);
      lnk_credit <= credit_give;
    end
  end

  // ready after reset
  // a 1 left in the synchronizer from before the reset is not trusted until a 0 has been seen, and the rise waits
  // for a pending switch so that credit_half reports the rate first
  always_ff @(posedge rx_clk) begin
    if (!rx_rst_n) begin
      ready_seen_low <= 1'b0;
      lnk_credit_ready <= 1'b0;
    end else begin
      ready_seen_low <= ready_seen_low || !core_ready_sync;
      lnk_credit_ready <= core_ready_sync && ready_seen_low && (lnk_credit_ready || !switch_pending);
    end
  end

  // rate select
  // the multiplexer is told of a new rate only while no credit pulse is out, so that lnk_credit is already low
  // when the old clock stops and cannot be counted again on the adapter's side during the switch
  always_ff @(posedge rx_clk) begin
    if (!lnk_credit) begin
      rate_select <= rate_half_sync;
    end
  end

endmodule
