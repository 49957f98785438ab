module rsl_top
  import rsl_pkg::*;
(
  // link 0
  input  logic                      lnk0_clk_full,
  input  logic                      lnk0_clk_half,
  input  logic                      lnk0_rst_n,
  input  logic                      lnk0_rate_half,
  input  logic                      lnk0_flit_valid,
  input  logic                      lnk0_flit_head,
  input  logic [FLIT_BITS-1:0]      lnk0_flit_data,
  output logic                      lnk0_credit,
  output logic                      lnk0_credit_ready,
  output logic                      lnk0_credit_half,

  // link 1
  input  logic                      lnk1_clk_full,
  input  logic                      lnk1_clk_half,
  input  logic                      lnk1_rst_n,
  input  logic                      lnk1_rate_half,
  input  logic                      lnk1_flit_valid,
  input  logic                      lnk1_flit_head,
  input  logic [FLIT_BITS-1:0]      lnk1_flit_data,
  output logic                      lnk1_credit,
  output logic                      lnk1_credit_ready,
  output logic                      lnk1_credit_half,

  // link 2
  input  logic                      lnk2_clk_full,
  input  logic                      lnk2_clk_half,
  input  logic                      lnk2_rst_n,
  input  logic                      lnk2_rate_half,
  input  logic                      lnk2_flit_valid,
  input  logic                      lnk2_flit_head,
  input  logic [FLIT_BITS-1:0]      lnk2_flit_data,
  output logic                      lnk2_credit,
  output logic                      lnk2_credit_ready,
  output logic                      lnk2_credit_half,

  // link 3
  input  logic                      lnk3_clk_full,
  input  logic                      lnk3_clk_half,
  input  logic                      lnk3_rst_n,
  input  logic                      lnk3_rate_half,
  input  logic                      lnk3_flit_valid,
  input  logic                      lnk3_flit_head,
  input  logic [FLIT_BITS-1:0]      lnk3_flit_data,
  output logic                      lnk3_credit,
  output logic                      lnk3_credit_ready,
  output logic                      lnk3_credit_half,

  // write channel 0
  output logic                      wch0_valid,
  output logic [LINE_ADDR_BITS-1:0] wch0_addr,
  output logic [GROUP_BITS-1:0]     wch0_group,
  output logic [FLIT_BITS-1:0]      wch0_data,
  output logic [LINE_BYTES-1:0]     wch0_be,
  input  logic                      wch0_ready,
  input  logic                      wch0_ack,

  // write channel 1
  output logic                      wch1_valid,
  output logic [LINE_ADDR_BITS-1:0] wch1_addr,
  output logic [GROUP_BITS-1:0]     wch1_group,
  output logic [FLIT_BITS-1:0]      wch1_data,
  output logic [LINE_BYTES-1:0]     wch1_be,
  input  logic                      wch1_ready,
  input  logic                      wch1_ack,

  // write channel 2
  output logic                      wch2_valid,
  output logic [LINE_ADDR_BITS-1:0] wch2_addr,
  output logic [GROUP_BITS-1:0]     wch2_group,
  output logic [FLIT_BITS-1:0]      wch2_data,
  output logic [LINE_BYTES-1:0]     wch2_be,
  input  logic                      wch2_ready,
  input  logic                      wch2_ack,

  // write channel 3
  output logic                      wch3_valid,
  output logic [LINE_ADDR_BITS-1:0] wch3_addr,
  output logic [GROUP_BITS-1:0]     wch3_group,
  output logic [FLIT_BITS-1:0]      wch3_data,
  output logic [LINE_BYTES-1:0]     wch3_be,
  input  logic                      wch3_ready,
  input  logic                      wch3_ack,

  // write channel 4
  output logic                      wch4_valid,
  output logic [LINE_ADDR_BITS-1:0] wch4_addr,
  output logic [GROUP_BITS-1:0]     wch4_group,
  output logic [FLIT_BITS-1:0]      wch4_data,
  output logic [LINE_BYTES-1:0]     wch4_be,
  input  logic                      wch4_ready,
  input  logic                      wch4_ack,

  // write channel 5
  output logic                      wch5_valid,
  output logic [LINE_ADDR_BITS-1:0] wch5_addr,
  output logic [GROUP_BITS-1:0]     wch5_group,
  output logic [FLIT_BITS-1:0]      wch5_data,
  output logic [LINE_BYTES-1:0]     wch5_be,
  input  logic                      wch5_ready,
  input  logic                      wch5_ack,

  // write channel 6
  output logic                      wch6_valid,
  output logic [LINE_ADDR_BITS-1:0] wch6_addr,
  output logic [GROUP_BITS-1:0]     wch6_group,
  output logic [FLIT_BITS-1:0]      wch6_data,
  output logic [LINE_BYTES-1:0]     wch6_be,
  input  logic                      wch6_ready,
  input  logic                      wch6_ack,

  // write channel 7
  output logic                      wch7_valid,
  output logic [LINE_ADDR_BITS-1:0] wch7_addr,
  output logic [GROUP_BITS-1:0]     wch7_group,
  output logic [FLIT_BITS-1:0]      wch7_data,
  output logic [LINE_BYTES-1:0]     wch7_be,
  input  logic                      wch7_ready,
  input  logic                      wch7_ack,

  // notifications
  output logic                      ntf_valid,
  output logic [GROUP_BITS-1:0]     ntf_group,
  input  logic                      ntf_ready,

  // ahb-lite
  input  logic                      ahb_hsel,
  input  logic [31:0]               ahb_haddr,
  input  logic [1:0]                ahb_htrans,
  input  logic                      ahb_hwrite,
  input  logic [2:0]                ahb_hsize,
  input  logic [2:0]                ahb_hburst,
  input  logic [3:0]                ahb_hprot,
  input  logic                      ahb_hready,
  input  logic [31:0]               ahb_hwdata,
  output logic [31:0]               ahb_hrdata,
  output logic                      ahb_hreadyout,
  output logic                      ahb_hresp,

  // clocks and resets
  input  logic                      core_clk,
  input  logic                      core_rst_n,
  input  logic                      fab_clk,
  input  logic                      fab_rst_n,

  // scan
  input  logic                      scan_clk,
  input  logic                      scan_en,
  input  logic                      test_mode,
  input  logic [SCAN_CHAINS-1:0]    scan_in,
  output logic [SCAN_CHAINS-1:0]    scan_out
);

  // clocks and resets
  logic core_clk_free;
  logic core_clk_line;
  logic core_rst_sync_n;
  logic fab_clk_free;
  logic fab_rst_sync_n;
  logic line_enable;

  rsl_clkmux_test u_core_clk_mux (
    .clk       (core_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (core_clk_free)
  );

  rsl_rst_sync u_core_rst_sync (
    .clk       (core_clk_free),
    .rst_in_n  (core_rst_n),
    .rst_out_n (core_rst_sync_n)
  );

  rsl_clkgate u_line_gate (
    .clk         (core_clk_free),
    .enable      (line_enable),
    .test_enable (scan_en),
    .gated_clk   (core_clk_line)
  );

  rsl_clkmux_test u_fab_clk_mux (
    .clk       (fab_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (fab_clk_free)
  );

  rsl_rst_sync u_fab_rst_sync (
    .clk       (fab_clk_free),
    .rst_in_n  (fab_rst_n),
    .rst_out_n (fab_rst_sync_n)
  );

  // partition lines and configuration
  logic [PORTS-1:0]                     port_req_valid;
  logic [PORTS-1:0][2:0]                port_req_bank;
  // the channels act on the registered request, which the line follows by one cycle, so the line's own valid
  // is left unread
  logic [PORTS-1:0]                     port_line_valid;
  logic [PORTS-1:0][LINE_ADDR_BITS-1:0] port_line_addr;
  logic [PORTS-1:0][GROUP_BITS-1:0]     port_line_group;
  logic [PORTS-1:0][FLIT_BITS-1:0]      port_line_data;
  logic [PORTS-1:0][LINE_BYTES-1:0]     port_line_be;
  logic [PORTS-1:0][PIECE_BITS-1:0]     port_line_pieces;
  logic [PORTS-1:0]                     port_grant;
  logic [PORTS-1:0][2:0]                port_slot;
  logic [PORTS-1:0]                     cfg_valid;
  logic                                 cfg_write;
  logic                                 cfg_drop;
  logic [7:0]                           cfg_index;
  logic [63:0]                          cfg_wdata;
  logic [PORTS-1:0]                     cfg_done;
  logic [PORTS-1:0][63:0]               cfg_rdata;

  rsl_port u_port0 (
    .lnk_clk_full     (lnk0_clk_full),
    .lnk_clk_half     (lnk0_clk_half),
    .lnk_rst_n        (lnk0_rst_n),
    .lnk_rate_half    (lnk0_rate_half),
    .lnk_flit_valid   (lnk0_flit_valid),
    .lnk_flit_head    (lnk0_flit_head),
    .lnk_flit_data    (lnk0_flit_data),
    .lnk_credit       (lnk0_credit),
    .lnk_credit_ready (lnk0_credit_ready),
    .lnk_credit_half  (lnk0_credit_half),
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .ln_slot          (port_slot[0]),
    .ln_req_valid     (port_req_valid[0]),
    .ln_req_bank      (port_req_bank[0]),
    .ln_valid         (port_line_valid[0]),
    .ln_addr          (port_line_addr[0]),
    .ln_group         (port_line_group[0]),
    .ln_data          (port_line_data[0]),
    .ln_be            (port_line_be[0]),
    .ln_pieces        (port_line_pieces[0]),
    .ln_grant         (port_grant[0]),
    .cfg_valid        (cfg_valid[0]),
    .cfg_write        (cfg_write),
    .cfg_drop         (cfg_drop),
    .cfg_index        (cfg_index),
    .cfg_wdata        (cfg_wdata),
    .cfg_done         (cfg_done[0]),
    .cfg_rdata        (cfg_rdata[0]),
    .scan_clk         (scan_clk),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[55:32]),
    .scan_out         (scan_out[55:32])
  );

  rsl_port u_port1 (
    .lnk_clk_full     (lnk1_clk_full),
    .lnk_clk_half     (lnk1_clk_half),
    .lnk_rst_n        (lnk1_rst_n),
    .lnk_rate_half    (lnk1_rate_half),
    .lnk_flit_valid   (lnk1_flit_valid),
    .lnk_flit_head    (lnk1_flit_head),
    .lnk_flit_data    (lnk1_flit_data),
    .lnk_credit       (lnk1_credit),
    .lnk_credit_ready (lnk1_credit_ready),
    .lnk_credit_half  (lnk1_credit_half),
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .ln_slot          (port_slot[1]),
    .ln_req_valid     (port_req_valid[1]),
    .ln_req_bank      (port_req_bank[1]),
    .ln_valid         (port_line_valid[1]),
    .ln_addr          (port_line_addr[1]),
    .ln_group         (port_line_group[1]),
    .ln_data          (port_line_data[1]),
    .ln_be            (port_line_be[1]),
    .ln_pieces        (port_line_pieces[1]),
    .ln_grant         (port_grant[1]),
    .cfg_valid        (cfg_valid[1]),
    .cfg_write        (cfg_write),
    .cfg_drop         (cfg_drop),
    .cfg_index        (cfg_index),
    .cfg_wdata        (cfg_wdata),
    .cfg_done         (cfg_done[1]),
    .cfg_rdata        (cfg_rdata[1]),
    .scan_clk         (scan_clk),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[79:56]),
    .scan_out         (scan_out[79:56])
  );

  rsl_port u_port2 (
    .lnk_clk_full     (lnk2_clk_full),
    .lnk_clk_half     (lnk2_clk_half),
    .lnk_rst_n        (lnk2_rst_n),
    .lnk_rate_half    (lnk2_rate_half),
    .lnk_flit_valid   (lnk2_flit_valid),
    .lnk_flit_head    (lnk2_flit_head),
    .lnk_flit_data    (lnk2_flit_data),
    .lnk_credit       (lnk2_credit),
    .lnk_credit_ready (lnk2_credit_ready),
    .lnk_credit_half  (lnk2_credit_half),
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .ln_slot          (port_slot[2]),
    .ln_req_valid     (port_req_valid[2]),
    .ln_req_bank      (port_req_bank[2]),
    .ln_valid         (port_line_valid[2]),
    .ln_addr          (port_line_addr[2]),
    .ln_group         (port_line_group[2]),
    .ln_data          (port_line_data[2]),
    .ln_be            (port_line_be[2]),
    .ln_pieces        (port_line_pieces[2]),
    .ln_grant         (port_grant[2]),
    .cfg_valid        (cfg_valid[2]),
    .cfg_write        (cfg_write),
    .cfg_drop         (cfg_drop),
    .cfg_index        (cfg_index),
    .cfg_wdata        (cfg_wdata),
    .cfg_done         (cfg_done[2]),
    .cfg_rdata        (cfg_rdata[2]),
    .scan_clk         (scan_clk),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[103:80]),
    .scan_out         (scan_out[103:80])
  );

  rsl_port u_port3 (
    .lnk_clk_full     (lnk3_clk_full),
    .lnk_clk_half     (lnk3_clk_half),
    .lnk_rst_n        (lnk3_rst_n),
    .lnk_rate_half    (lnk3_rate_half),
    .lnk_flit_valid   (lnk3_flit_valid),
    .lnk_flit_head    (lnk3_flit_head),
    .lnk_flit_data    (lnk3_flit_data),
    .lnk_credit       (lnk3_credit),
    .lnk_credit_ready (lnk3_credit_ready),
    .lnk_credit_half  (lnk3_credit_half),
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .ln_slot          (port_slot[3]),
    .ln_req_valid     (port_req_valid[3]),
    .ln_req_bank      (port_req_bank[3]),
    .ln_valid         (port_line_valid[3]),
    .ln_addr          (port_line_addr[3]),
    .ln_group         (port_line_group[3]),
    .ln_data          (port_line_data[3]),
    .ln_be            (port_line_be[3]),
    .ln_pieces        (port_line_pieces[3]),
    .ln_grant         (port_grant[3]),
    .cfg_valid        (cfg_valid[3]),
    .cfg_write        (cfg_write),
    .cfg_drop         (cfg_drop),
    .cfg_index        (cfg_index),
    .cfg_wdata        (cfg_wdata),
    .cfg_done         (cfg_done[3]),
    .cfg_rdata        (cfg_rdata[3]),
    .scan_clk         (scan_clk),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[127:104]),
    .scan_out         (scan_out[127:104])
  );

  // top chains are stitched in layout
  assign scan_out[TOP_SCAN_CHAINS-1:0] = '0;

  // slot of each partition, (cycle + 2 p) mod 8
  always_ff @(posedge core_clk_free) begin
    if (!core_rst_sync_n) begin
      for (int port = 0; port < PORTS; port++) begin
        port_slot[port] <= 3'(2 * port);
      end
    end else begin
      for (int port = 0; port < PORTS; port++) begin
        port_slot[port] <= port_slot[port] + 1'b1;
      end
    end
  end

  // write channels
  localparam int ACK_SLOTS = 4;

  logic [CHANNELS-1:0][PORTS-1:0]       channel_grant;
  logic [CHANNELS-1:0]                  channel_busy_next;
  logic [CHANNELS-1:0]                  ack_valid;
  logic [CHANNELS-1:0][GROUP_BITS-1:0]  ack_group;
  logic [CHANNELS-1:0][PIECE_BITS-1:0]  ack_pieces;
  logic [CHANNELS-1:0]                  ack_credit;

  // The line datapath runs while a channel holds a request or a line, and through reset. The enable is
  // registered a cycle ahead of the gate, because the gate is clocked near the root and the partitions' requests
  // arrive late in the cycle.
  always_ff @(posedge core_clk_free) begin
    if (!core_rst_sync_n) begin
      line_enable <= 1'b1;
    end else begin
      line_enable <= |port_req_valid || |channel_busy_next;
    end
  end

  rsl_wch #(
    .CHANNEL   (0),
    .ACK_SLOTS (ACK_SLOTS)
  ) u_wch0 (
    .clk         (core_clk_free),
    .line_clk    (core_clk_line),
    .rst_n       (core_rst_sync_n),
    .scan_en     (scan_en),
    .req_valid   (port_req_valid),
    .req_bank    (port_req_bank),
    .line_addr   (port_line_addr),
    .line_group  (port_line_group),
    .line_data   (port_line_data),
    .line_be     (port_line_be),
    .line_pieces (port_line_pieces),
    .grant       (channel_grant[0]),
    .busy_next   (channel_busy_next[0]),
    .wch_valid   (wch0_valid),
    .wch_addr    (wch0_addr),
    .wch_group   (wch0_group),
    .wch_data    (wch0_data),
    .wch_be      (wch0_be),
    .wch_ready   (wch0_ready),
    .wch_ack     (wch0_ack),
    .ack_valid   (ack_valid[0]),
    .ack_group   (ack_group[0]),
    .ack_pieces  (ack_pieces[0]),
    .ack_credit  (ack_credit[0])
  );

  rsl_wch #(
    .CHANNEL   (1),
    .ACK_SLOTS (ACK_SLOTS)
  ) u_wch1 (
    .clk         (core_clk_free),
    .line_clk    (core_clk_line),
    .rst_n       (core_rst_sync_n),
    .scan_en     (scan_en),
    .req_valid   (port_req_valid),
    .req_bank    (port_req_bank),
    .line_addr   (port_line_addr),
    .line_group  (port_line_group),
    .line_data   (port_line_data),
    .line_be     (port_line_be),
    .line_pieces (port_line_pieces),
    .grant       (channel_grant[1]),
    .busy_next   (channel_busy_next[1]),
    .wch_valid   (wch1_valid),
    .wch_addr    (wch1_addr),
    .wch_group   (wch1_group),
    .wch_data    (wch1_data),
    .wch_be      (wch1_be),
    .wch_ready   (wch1_ready),
    .wch_ack     (wch1_ack),
    .ack_valid   (ack_valid[1]),
    .ack_group   (ack_group[1]),
    .ack_pieces  (ack_pieces[1]),
    .ack_credit  (ack_credit[1])
  );

  rsl_wch #(
    .CHANNEL   (2),
    .ACK_SLOTS (ACK_SLOTS)
  ) u_wch2 (
    .clk         (core_clk_free),
    .line_clk    (core_clk_line),
    .rst_n       (core_rst_sync_n),
    .scan_en     (scan_en),
    .req_valid   (port_req_valid),
    .req_bank    (port_req_bank),
    .line_addr   (port_line_addr),
    .line_group  (port_line_group),
    .line_data   (port_line_data),
    .line_be     (port_line_be),
    .line_pieces (port_line_pieces),
    .grant       (channel_grant[2]),
    .busy_next   (channel_busy_next[2]),
    .wch_valid   (wch2_valid),
    .wch_addr    (wch2_addr),
    .wch_group   (wch2_group),
    .wch_data    (wch2_data),
    .wch_be      (wch2_be),
    .wch_ready   (wch2_ready),
    .wch_ack     (wch2_ack),
    .ack_valid   (ack_valid[2]),
    .ack_group   (ack_group[2]),
    .ack_pieces  (ack_pieces[2]),
    .ack_credit  (ack_credit[2])
  );

  rsl_wch #(
    .CHANNEL   (3),
    .ACK_SLOTS (ACK_SLOTS)
  ) u_wch3 (
    .clk         (core_clk_free),
    .line_clk    (core_clk_line),
    .rst_n       (core_rst_sync_n),
    .scan_en     (scan_en),
    .req_valid   (port_req_valid),
    .req_bank    (port_req_bank),
    .line_addr   (port_line_addr),
    .line_group  (port_line_group),
    .line_data   (port_line_data),
    .line_be     (port_line_be),
    .line_pieces (port_line_pieces),
    .grant       (channel_grant[3]),
    .busy_next   (channel_busy_next[3]),
    .wch_valid   (wch3_valid),
    .wch_addr    (wch3_addr),
    .wch_group   (wch3_group),
    .wch_data    (wch3_data),
    .wch_be      (wch3_be),
    .wch_ready   (wch3_ready),
    .wch_ack     (wch3_ack),
    .ack_valid   (ack_valid[3]),
    .ack_group   (ack_group[3]),
    .ack_pieces  (ack_pieces[3]),
    .ack_credit  (ack_credit[3])
  );

  rsl_wch #(
    .CHANNEL   (4),
    .ACK_SLOTS (ACK_SLOTS)
  ) u_wch4 (
    .clk         (core_clk_free),
    .line_clk    (core_clk_line),
    .rst_n       (core_rst_sync_n),
    .scan_en     (scan_en),
    .req_valid   (port_req_valid),
    .req_bank    (port_req_bank),
    .line_addr   (port_line_addr),
    .line_group  (port_line_group),
    .line_data   (port_line_data),
    .line_be     (port_line_be),
    .line_pieces (port_line_pieces),
    .grant       (channel_grant[4]),
    .busy_next   (channel_busy_next[4]),
    .wch_valid   (wch4_valid),
    .wch_addr    (wch4_addr),
    .wch_group   (wch4_group),
    .wch_data    (wch4_data),
    .wch_be      (wch4_be),
    .wch_ready   (wch4_ready),
    .wch_ack     (wch4_ack),
    .ack_valid   (ack_valid[4]),
    .ack_group   (ack_group[4]),
    .ack_pieces  (ack_pieces[4]),
    .ack_credit  (ack_credit[4])
  );

  rsl_wch #(
    .CHANNEL   (5),
    .ACK_SLOTS (ACK_SLOTS)
  ) u_wch5 (
    .clk         (core_clk_free),
    .line_clk    (core_clk_line),
    .rst_n       (core_rst_sync_n),
    .scan_en     (scan_en),
    .req_valid   (port_req_valid),
    .req_bank    (port_req_bank),
    .line_addr   (port_line_addr),
    .line_group  (port_line_group),
    .line_data   (port_line_data),
    .line_be     (port_line_be),
    .line_pieces (port_line_pieces),
    .grant       (channel_grant[5]),
    .busy_next   (channel_busy_next[5]),
    .wch_valid   (wch5_valid),
    .wch_addr    (wch5_addr),
    .wch_group   (wch5_group),
    .wch_data    (wch5_data),
    .wch_be      (wch5_be),
    .wch_ready   (wch5_ready),
    .wch_ack     (wch5_ack),
    .ack_valid   (ack_valid[5]),
    .ack_group   (ack_group[5]),
    .ack_pieces  (ack_pieces[5]),
    .ack_credit  (ack_credit[5])
  );

  rsl_wch #(
    .CHANNEL   (6),
    .ACK_SLOTS (ACK_SLOTS)
  ) u_wch6 (
    .clk         (core_clk_free),
    .line_clk    (core_clk_line),
    .rst_n       (core_rst_sync_n),
    .scan_en     (scan_en),
    .req_valid   (port_req_valid),
    .req_bank    (port_req_bank),
    .line_addr   (port_line_addr),
    .line_group  (port_line_group),
    .line_data   (port_line_data),
    .line_be     (port_line_be),
    .line_pieces (port_line_pieces),
    .grant       (channel_grant[6]),
    .busy_next   (channel_busy_next[6]),
    .wch_valid   (wch6_valid),
    .wch_addr    (wch6_addr),
    .wch_group   (wch6_group),
    .wch_data    (wch6_data),
    .wch_be      (wch6_be),
    .wch_ready   (wch6_ready),
    .wch_ack     (wch6_ack),
    .ack_valid   (ack_valid[6]),
    .ack_group   (ack_group[6]),
    .ack_pieces  (ack_pieces[6]),
    .ack_credit  (ack_credit[6])
  );

  rsl_wch #(
    .CHANNEL   (7),
    .ACK_SLOTS (ACK_SLOTS)
  ) u_wch7 (
    .clk         (core_clk_free),
    .line_clk    (core_clk_line),
    .rst_n       (core_rst_sync_n),
    .scan_en     (scan_en),
    .req_valid   (port_req_valid),
    .req_bank    (port_req_bank),
    .line_addr   (port_line_addr),
    .line_group  (port_line_group),
    .line_data   (port_line_data),
    .line_be     (port_line_be),
    .line_pieces (port_line_pieces),
    .grant       (channel_grant[7]),
    .busy_next   (channel_busy_next[7]),
    .wch_valid   (wch7_valid),
    .wch_addr    (wch7_addr),
    .wch_group   (wch7_group),
    .wch_data    (wch7_data),
    .wch_be      (wch7_be),
    .wch_ready   (wch7_ready),
    .wch_ack     (wch7_ack),
    .ack_valid   (ack_valid[7]),
    .ack_group   (ack_group[7]),
    .ack_pieces  (ack_pieces[7]),
    .ack_credit  (ack_credit[7])
  );

  // The channels register their own grants, and only the OR of those registers runs to the partitions, which
  // register it again.
  always_comb begin
    port_grant = '0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      port_grant = port_grant | channel_grant[channel];
    end
  end

  // completion counters
  logic                  access_valid;
  logic                  access_write;
  logic                  access_target;
  logic [GROUP_BITS-1:0] access_group;
  logic [COUNT_BITS-1:0] access_wdata;
  logic                  access_arm;
  logic                  access_done;
  logic [31:0]           access_rdata;
  logic                  clearing;

  rsl_cmpl #(
    .ACK_SLOTS (ACK_SLOTS)
  ) u_cmpl (
    .clk           (core_clk_free),
    .rst_n         (core_rst_sync_n),
    .ack_valid     (ack_valid),
    .ack_group     (ack_group),
    .ack_pieces    (ack_pieces),
    .ack_credit    (ack_credit),
    .access_valid  (access_valid),
    .access_write  (access_write),
    .access_target (access_target),
    .access_group  (access_group),
    .access_wdata  (access_wdata),
    .access_arm    (access_arm),
    .access_done   (access_done),
    .access_rdata  (access_rdata),
    .ntf_valid     (ntf_valid),
    .ntf_group     (ntf_group),
    .ntf_ready     (ntf_ready),
    .clearing      (clearing)
  );

  // register access
  logic        req;
  logic [13:2] req_addr;
  logic        req_write;
  logic [31:0] req_wdata;
  logic        ack;
  logic [31:0] ack_rdata;
  logic        ack_error;
  logic        core_ready;

  rsl_ahb u_ahb (
    .clk        (fab_clk_free),
    .rst_n      (fab_rst_sync_n),
    .hsel       (ahb_hsel),
    .haddr      (ahb_haddr[13:0]),
    .htrans     (ahb_htrans),
    .hwrite     (ahb_hwrite),
    .hsize      (ahb_hsize),
    .hready     (ahb_hready),
    .hwdata     (ahb_hwdata),
    .hrdata     (ahb_hrdata),
    .hreadyout  (ahb_hreadyout),
    .hresp      (ahb_hresp),
    .req        (req),
    .req_addr   (req_addr),
    .req_write  (req_write),
    .req_wdata  (req_wdata),
    .ack        (ack),
    .ack_rdata  (ack_rdata),
    .ack_error  (ack_error),
    .core_ready (core_ready)
  );

  rsl_cfg_bus u_cfg_bus (
    .clk           (core_clk_free),
    .rst_n         (core_rst_sync_n),
    .req           (req),
    .req_addr      (req_addr),
    .req_write     (req_write),
    .req_wdata     (req_wdata),
    .ack           (ack),
    .ack_rdata     (ack_rdata),
    .ack_error     (ack_error),
    .core_ready    (core_ready),
    .cfg_valid     (cfg_valid),
    .cfg_write     (cfg_write),
    .cfg_drop      (cfg_drop),
    .cfg_index     (cfg_index),
    .cfg_wdata     (cfg_wdata),
    .cfg_done      (cfg_done),
    .cfg_rdata     (cfg_rdata),
    .access_valid  (access_valid),
    .access_write  (access_write),
    .access_target (access_target),
    .access_group  (access_group),
    .access_wdata  (access_wdata),
    .access_arm    (access_arm),
    .access_done   (access_done),
    .access_rdata  (access_rdata),
    .clearing      (clearing)
  );

endmodule
