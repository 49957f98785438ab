bind rsl_rx_clk rsl_pulse_check u_pulse_check (
  .clk (rx_clk)
);
