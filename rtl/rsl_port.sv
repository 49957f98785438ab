module rsl_port
  import rsl_pkg::*;
#(
  parameter int WCB_ENTRIES = 14
) (
  // link
  input  logic                        lnk_clk_full,
  input  logic                        lnk_clk_half,
  input  logic                        lnk_rst_n,
  input  logic                        lnk_rate_half,
  input  logic                        lnk_flit_valid,
  input  logic                        lnk_flit_head,
  input  logic [FLIT_BITS-1:0]        lnk_flit_data,
  output logic                        lnk_credit,
  output logic                        lnk_credit_ready,
  output logic                        lnk_credit_half,

  // core clock and reset
  input  logic                        core_clk,
  input  logic                        core_rst_n,

  // lines to the write channels
  input  logic [2:0]                  ln_slot,
  output logic                        ln_req_valid,
  output logic [2:0]                  ln_req_bank,
  output logic                        ln_valid,
  output logic [LINE_ADDR_BITS-1:0]   ln_addr,
  output logic [GROUP_BITS-1:0]       ln_group,
  output logic [FLIT_BITS-1:0]        ln_data,
  output logic [LINE_BYTES-1:0]       ln_be,
  output logic [PIECE_BITS-1:0]       ln_pieces,
  input  logic                        ln_grant,

  // configuration
  input  logic                        cfg_valid,
  input  logic                        cfg_write,
  input  logic                        cfg_drop,
  input  logic [7:0]                  cfg_index,
  input  logic [63:0]                 cfg_wdata,
  output logic                        cfg_done,
  output logic [63:0]                 cfg_rdata,

  // scan
  input  logic                        scan_clk,
  input  logic                        scan_en,
  input  logic                        test_mode,
  input  logic [PORT_SCAN_CHAINS-1:0] scan_in,
  output logic [PORT_SCAN_CHAINS-1:0] scan_out
);

  // receive clock and reset
  logic                                       rate_select;
  logic                                       write_clock_enable;
  logic                                       rx_clk;
  logic                                       rx_gclk;
  logic                                       en_full;
  logic                                       en_half;
  logic                                       rx_rst_in_n;
  logic                                       rx_rst_n;

  // capture to ingress
  logic                                       cap_valid;
  logic                                       cap_head;
  logic [FLIT_BITS-1:0]                       cap_data;
  logic [INGRESS_PTR_BITS-1:0]                rx_read_ptr;

  // core clock and resets
  logic                                       core_clk_free;
  logic                                       core_gclk;
  logic                                       core_rst_sync_n;
  logic                                       link_rst_core_n;
  logic                                       core_clock_enable;
  logic                                       core_busy;
  logic                                       core_ready;
  logic                                       rx_flush;

  // ingress to parse
  logic                                       ing_idle;
  logic                                       ing_valid;
  logic                                       ing_head;
  logic [FLIT_BITS-1:0]                       ing_data;
  logic                                       ing_ready;

  // parse to rotate
  logic                                       prs_valid;
  logic                                       prs_ready;
  logic                                       prs_head;
  logic [LINE_ADDR_BITS-1:0]                  prs_line;
  logic [5:0]                                 prs_offset;
  logic [LENGTH_BITS-1:0]                     prs_length;
  logic [GROUP_BITS-1:0]                      prs_group;
  logic [FLIT_BITS-1:0]                       prs_data;
  logic                                       drop;
  logic                                       parse_busy;

  // segment table access
  logic                                       tbl_req;
  logic                                       tbl_write;
  logic [SEGMENT_BITS-1:0]                    tbl_index;
  logic [63:0]                                tbl_wdata;
  logic                                       tbl_done;
  logic [63:0]                                tbl_rdata;
  logic                                       tbl_clearing;
  logic                                       cfg_busy;

  // rotate to the write-combining buffer
  logic                                       rot_valid;
  logic                                       rot_ready;
  logic [LINE_ADDR_BITS-1:0]                  rot_line;
  logic [GROUP_BITS-1:0]                      rot_group;
  logic [FLIT_BITS-1:0]                       rot_data;
  logic [LINE_BYTES-1:0]                      rot_be;
  logic                                       rotate_busy;

  // entries to the allocator
  logic [WCB_ENTRIES-1:0]                     entry_ready;
  logic [WCB_ENTRIES-1:0][WCB_ENTRIES-1:0]    entry_ahead;
  logic [WCB_ENTRIES-1:0][LINE_ADDR_BITS-1:0] entry_line;
  logic [WCB_ENTRIES-1:0][GROUP_BITS-1:0]     entry_group;
  logic [WCB_ENTRIES-1:0][FLIT_BITS-1:0]      entry_data;
  logic [WCB_ENTRIES-1:0][LINE_BYTES-1:0]     entry_be;
  logic [WCB_ENTRIES-1:0][PIECE_BITS-1:0]     entry_pieces;
  logic [WCB_ENTRIES-1:0]                     entry_free;
  logic                                       short_of_room;
  logic                                       wcb_busy;

  // receive clock
  rsl_rx_clk u_rx_clk (
    .lnk_clk_full       (lnk_clk_full),
    .lnk_clk_half       (lnk_clk_half),
    .lnk_rst_n          (lnk_rst_n),
    .rate_select        (rate_select),
    .scan_clk           (scan_clk),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .write_clock_enable (write_clock_enable),
    .rx_clk             (rx_clk),
    .rx_gclk            (rx_gclk),
    .en_full            (en_full),
    .en_half            (en_half)
  );

  // a core reset holds the receive side too
  assign rx_rst_in_n = lnk_rst_n && core_rst_n;

  rsl_rst_sync u_rx_rst (
    .clk       (rx_clk),
    .rst_in_n  (rx_rst_in_n),
    .rst_out_n (rx_rst_n)
  );

  // flit capture and credits
  rsl_rx_capture u_rx_capture (
    .rx_clk             (rx_clk),
    .rx_rst_n           (rx_rst_n),
    .scan_en            (scan_en),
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

  // core clock and resets
  rsl_clkmux_test u_core_test (
    .clk       (core_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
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

  // core root gate
  // the enable is registered, so the gate opens a cycle after a unit turns busy and gives one more edge after the
  // last unit falls idle
  // the allocator has no busy output, and its request, line and free signals stand for it
  assign core_busy = !ing_idle
                  || parse_busy
                  || tbl_clearing
                  || rotate_busy
                  || wcb_busy
                  || ln_req_valid
                  || ln_valid
                  || (|entry_free)
                  || cfg_busy;

  always_ff @(posedge core_clk_free) begin
    if (!core_rst_sync_n) begin
      core_clock_enable <= 1'b1;
    end else begin
      core_clock_enable <= core_busy;
    end
  end

  rsl_clkgate u_core_root (
    .clk         (core_clk_free),
    .enable      (core_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (core_gclk)
  );

  // ingress buffer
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
    .scan_en         (scan_en),
    .tbl_clearing    (tbl_clearing),
    .rx_flush        (rx_flush),
    .core_ready      (core_ready),
    .ing_idle        (ing_idle),
    .ing_valid       (ing_valid),
    .ing_head        (ing_head),
    .ing_data        (ing_data),
    .ing_ready       (ing_ready)
  );

  // header decode and segment check
  rsl_parse u_parse (
    .clk          (core_gclk),
    .rst_n        (core_rst_sync_n),
    .flush        (rx_flush),
    .scan_en      (scan_en),
    .ing_valid    (ing_valid),
    .ing_head     (ing_head),
    .ing_data     (ing_data),
    .ing_ready    (ing_ready),
    .prs_valid    (prs_valid),
    .prs_ready    (prs_ready),
    .prs_head     (prs_head),
    .prs_line     (prs_line),
    .prs_offset   (prs_offset),
    .prs_length   (prs_length),
    .prs_group    (prs_group),
    .prs_data     (prs_data),
    .drop         (drop),
    .tbl_req      (tbl_req),
    .tbl_write    (tbl_write),
    .tbl_index    (tbl_index),
    .tbl_wdata    (tbl_wdata),
    .tbl_done     (tbl_done),
    .tbl_rdata    (tbl_rdata),
    .tbl_clearing (tbl_clearing),
    .busy         (parse_busy)
  );

  // segment table port and drop counter
  rsl_port_cfg u_port_cfg (
    .clk_free  (core_clk_free),
    .clk       (core_gclk),
    .rst_n     (core_rst_sync_n),
    .cfg_valid (cfg_valid),
    .cfg_write (cfg_write),
    .cfg_drop  (cfg_drop),
    .cfg_index (cfg_index),
    .cfg_wdata (cfg_wdata),
    .cfg_done  (cfg_done),
    .cfg_rdata (cfg_rdata),
    .tbl_req   (tbl_req),
    .tbl_write (tbl_write),
    .tbl_index (tbl_index),
    .tbl_wdata (tbl_wdata),
    .tbl_done  (tbl_done),
    .tbl_rdata (tbl_rdata),
    .drop      (drop),
    .busy      (cfg_busy)
  );

  // line pieces
  rsl_rotate u_rotate (
    .clk        (core_gclk),
    .rst_n      (core_rst_sync_n),
    .flush      (rx_flush),
    .scan_en    (scan_en),
    .prs_valid  (prs_valid),
    .prs_ready  (prs_ready),
    .prs_head   (prs_head),
    .prs_line   (prs_line),
    .prs_offset (prs_offset),
    .prs_length (prs_length),
    .prs_group  (prs_group),
    .prs_data   (prs_data),
    .rot_valid  (rot_valid),
    .rot_ready  (rot_ready),
    .rot_line   (rot_line),
    .rot_group  (rot_group),
    .rot_data   (rot_data),
    .rot_be     (rot_be),
    .busy       (rotate_busy)
  );

  // write combining
  rsl_wcb #(
    .WCB_ENTRIES (WCB_ENTRIES)
  ) u_wcb (
    .clk          (core_gclk),
    .rst_n        (core_rst_sync_n),
    .scan_en      (scan_en),
    .rot_valid    (rot_valid),
    .rot_ready    (rot_ready),
    .rot_line     (rot_line),
    .rot_group    (rot_group),
    .rot_data     (rot_data),
    .rot_be       (rot_be),
    .entry_ready  (entry_ready),
    .entry_ahead  (entry_ahead),
    .entry_line   (entry_line),
    .entry_group  (entry_group),
    .entry_data   (entry_data),
    .entry_be     (entry_be),
    .entry_pieces (entry_pieces),
    .entry_free   (entry_free),
    .short_of_room (short_of_room),
    .busy         (wcb_busy)
  );

  // lines to the write channels
  rsl_alloc_port #(
    .WCB_ENTRIES (WCB_ENTRIES)
  ) u_alloc_port (
    .clk          (core_gclk),
    .rst_n        (core_rst_sync_n),
    .scan_en      (scan_en),
    .entry_ready  (entry_ready),
    .entry_ahead  (entry_ahead),
    .entry_line   (entry_line),
    .entry_group  (entry_group),
    .entry_data   (entry_data),
    .entry_be     (entry_be),
    .entry_pieces (entry_pieces),
    .entry_free   (entry_free),
    .short_of_room (short_of_room),
    .ln_slot      (ln_slot),
    .ln_req_valid (ln_req_valid),
    .ln_req_bank  (ln_req_bank),
    .ln_valid     (ln_valid),
    .ln_addr      (ln_addr),
    .ln_group     (ln_group),
    .ln_data      (ln_data),
    .ln_be        (ln_be),
    .ln_pieces    (ln_pieces),
    .ln_grant     (ln_grant)
  );

  // scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
