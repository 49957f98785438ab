module rsl_xcheck_tb;
  timeunit 1ps;
  timeprecision 1ps;

  import rsl_pkg::*;

  // Periods are rounded to the picosecond. The four links are offset from each other and from the core,
  // because in operation they are asynchronous.
  localparam int CORE_HALF = 339;
  localparam int FAB_HALF = 625;
  localparam int LINK_FULL_HALF = 400;
  localparam int LINK_OFFSET = 97;
  localparam int SCAN_HALF = 5000;

  // Resets are held for eight cycles of the slowest clock that they reset (the half-rate link clock), twice the
  // interface's minimum. Each output is checked at every cycle of its own clock once four cycles have passed
  // from the assertion, through the reset and for 1000 core cycles after the release. These cover the table
  // clearing (at most 300 core cycles) and the credit start of every link (at most 64 receive cycles later).
  localparam int RESET_TIME = 8 * 4 * LINK_FULL_HALF;
  localparam int SETTLE_CYCLES = 4;
  localparam int RUN_CYCLES = 1000;
  localparam int SHOWN = 10;

  // link ports
  logic [PORTS-1:0]     lnk_clk_full = '0;
  logic [PORTS-1:0]     lnk_clk_half = '0;
  logic [PORTS-1:0]     lnk_rst_n = '0;
  logic [PORTS-1:0]     lnk_rate_half = '0;
  logic [PORTS-1:0]     lnk_flit_valid = '0;
  logic [PORTS-1:0]     lnk_flit_head = '0;
  logic [FLIT_BITS-1:0] lnk_flit_data [PORTS] = '{default: '0};
  wire  [PORTS-1:0]     lnk_credit;
  wire  [PORTS-1:0]     lnk_credit_ready;
  wire  [PORTS-1:0]     lnk_credit_half;

  // write channels
  wire  [CHANNELS-1:0]       wch_valid;
  wire  [LINE_ADDR_BITS-1:0] wch_addr [CHANNELS];
  wire  [GROUP_BITS-1:0]     wch_group [CHANNELS];
  wire  [FLIT_BITS-1:0]      wch_data [CHANNELS];
  wire  [LINE_BYTES-1:0]     wch_be [CHANNELS];
  logic [CHANNELS-1:0]       wch_ready = '1;
  logic [CHANNELS-1:0]       wch_ack = '0;

  // notifications
  wire                  ntf_valid;
  wire [GROUP_BITS-1:0] ntf_group;
  logic                 ntf_ready = 1'b1;

  // ahb-lite, idle
  logic        ahb_hsel = 1'b0;
  logic [31:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = '0;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [2:0]  ahb_hburst = '0;
  logic [3:0]  ahb_hprot = '0;
  logic        ahb_hready = 1'b1;
  logic [31:0] ahb_hwdata = '0;
  wire  [31:0] ahb_hrdata;
  wire         ahb_hreadyout;
  wire         ahb_hresp;

  // clocks, resets and test
  logic                   core_clk = 1'b0;
  logic                   core_rst_n = 1'b0;
  logic                   fab_clk = 1'b0;
  logic                   fab_rst_n = 1'b0;
  logic                   scan_clk = 1'b0;
  logic                   scan_en = 1'b0;
  logic                   test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  wire  [SCAN_CHAINS-1:0] scan_out;

  rsl_top u_dut (
    .lnk0_clk_full      (lnk_clk_full[0]),
    .lnk0_clk_half      (lnk_clk_half[0]),
    .lnk0_rst_n         (lnk_rst_n[0]),
    .lnk0_rate_half     (lnk_rate_half[0]),
    .lnk0_flit_valid    (lnk_flit_valid[0]),
    .lnk0_flit_head     (lnk_flit_head[0]),
    .lnk0_flit_data     (lnk_flit_data[0]),
    .lnk0_credit        (lnk_credit[0]),
    .lnk0_credit_ready  (lnk_credit_ready[0]),
    .lnk0_credit_half   (lnk_credit_half[0]),

    .lnk1_clk_full      (lnk_clk_full[1]),
    .lnk1_clk_half      (lnk_clk_half[1]),
    .lnk1_rst_n         (lnk_rst_n[1]),
    .lnk1_rate_half     (lnk_rate_half[1]),
    .lnk1_flit_valid    (lnk_flit_valid[1]),
    .lnk1_flit_head     (lnk_flit_head[1]),
    .lnk1_flit_data     (lnk_flit_data[1]),
    .lnk1_credit        (lnk_credit[1]),
    .lnk1_credit_ready  (lnk_credit_ready[1]),
    .lnk1_credit_half   (lnk_credit_half[1]),

    .lnk2_clk_full      (lnk_clk_full[2]),
    .lnk2_clk_half      (lnk_clk_half[2]),
    .lnk2_rst_n         (lnk_rst_n[2]),
    .lnk2_rate_half     (lnk_rate_half[2]),
    .lnk2_flit_valid    (lnk_flit_valid[2]),
    .lnk2_flit_head     (lnk_flit_head[2]),
    .lnk2_flit_data     (lnk_flit_data[2]),
    .lnk2_credit        (lnk_credit[2]),
    .lnk2_credit_ready  (lnk_credit_ready[2]),
    .lnk2_credit_half   (lnk_credit_half[2]),

    .lnk3_clk_full      (lnk_clk_full[3]),
    .lnk3_clk_half      (lnk_clk_half[3]),
    .lnk3_rst_n         (lnk_rst_n[3]),
    .lnk3_rate_half     (lnk_rate_half[3]),
    .lnk3_flit_valid    (lnk_flit_valid[3]),
    .lnk3_flit_head     (lnk_flit_head[3]),
    .lnk3_flit_data     (lnk_flit_data[3]),
    .lnk3_credit        (lnk_credit[3]),
    .lnk3_credit_ready  (lnk_credit_ready[3]),
    .lnk3_credit_half   (lnk_credit_half[3]),

    .wch0_valid         (wch_valid[0]),
    .wch0_addr          (wch_addr[0]),
    .wch0_group         (wch_group[0]),
    .wch0_data          (wch_data[0]),
    .wch0_be            (wch_be[0]),
    .wch0_ready         (wch_ready[0]),
    .wch0_ack           (wch_ack[0]),

    .wch1_valid         (wch_valid[1]),
    .wch1_addr          (wch_addr[1]),
    .wch1_group         (wch_group[1]),
    .wch1_data          (wch_data[1]),
    .wch1_be            (wch_be[1]),
    .wch1_ready         (wch_ready[1]),
    .wch1_ack           (wch_ack[1]),

    .wch2_valid         (wch_valid[2]),
    .wch2_addr          (wch_addr[2]),
    .wch2_group         (wch_group[2]),
    .wch2_data          (wch_data[2]),
    .wch2_be            (wch_be[2]),
    .wch2_ready         (wch_ready[2]),
    .wch2_ack           (wch_ack[2]),

    .wch3_valid         (wch_valid[3]),
    .wch3_addr          (wch_addr[3]),
    .wch3_group         (wch_group[3]),
    .wch3_data          (wch_data[3]),
    .wch3_be            (wch_be[3]),
    .wch3_ready         (wch_ready[3]),
    .wch3_ack           (wch_ack[3]),

    .wch4_valid         (wch_valid[4]),
    .wch4_addr          (wch_addr[4]),
    .wch4_group         (wch_group[4]),
    .wch4_data          (wch_data[4]),
    .wch4_be            (wch_be[4]),
    .wch4_ready         (wch_ready[4]),
    .wch4_ack           (wch_ack[4]),

    .wch5_valid         (wch_valid[5]),
    .wch5_addr          (wch_addr[5]),
    .wch5_group         (wch_group[5]),
    .wch5_data          (wch_data[5]),
    .wch5_be            (wch_be[5]),
    .wch5_ready         (wch_ready[5]),
    .wch5_ack           (wch_ack[5]),

    .wch6_valid         (wch_valid[6]),
    .wch6_addr          (wch_addr[6]),
    .wch6_group         (wch_group[6]),
    .wch6_data          (wch_data[6]),
    .wch6_be            (wch_be[6]),
    .wch6_ready         (wch_ready[6]),
    .wch6_ack           (wch_ack[6]),

    .wch7_valid         (wch_valid[7]),
    .wch7_addr          (wch_addr[7]),
    .wch7_group         (wch_group[7]),
    .wch7_data          (wch_data[7]),
    .wch7_be            (wch_be[7]),
    .wch7_ready         (wch_ready[7]),
    .wch7_ack           (wch_ack[7]),

    .ntf_valid          (ntf_valid),
    .ntf_group          (ntf_group),
    .ntf_ready          (ntf_ready),

    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hsize          (ahb_hsize),
    .ahb_hburst         (ahb_hburst),
    .ahb_hprot          (ahb_hprot),
    .ahb_hready         (ahb_hready),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hrdata         (ahb_hrdata),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hresp          (ahb_hresp),

    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .fab_clk            (fab_clk),
    .fab_rst_n          (fab_rst_n),

    .scan_clk           (scan_clk),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  // clocks
  always #(CORE_HALF) core_clk = !core_clk;
  always #(FAB_HALF) fab_clk = !fab_clk;
  always #(SCAN_HALF) scan_clk = !scan_clk;

  for (genvar port = 0; port < PORTS; port++) begin : g_link_clock
    initial begin
      #(port * LINK_OFFSET);
      forever #(LINK_FULL_HALF) lnk_clk_full[port] = !lnk_clk_full[port];
    end

    always @(posedge lnk_clk_full[port]) begin
      lnk_clk_half[port] <= !lnk_clk_half[port];
    end
  end

  // checks
  int samples;
  int unknown_control;
  int unknown_data;
  string first_unknown;

  task automatic expect_known(string name, logic [FLIT_BITS-1:0] value, bit control);
    samples++;
    if ($isunknown(value)) begin
      if (control) begin
        unknown_control++;
      end else begin
        unknown_data++;
      end
      if (first_unknown == "") begin
        first_unknown = $sformatf("%s at %0t ps", name, $time);
      end
      if (unknown_control + unknown_data <= SHOWN) begin
        $display("unknown %s %s at %0t ps", control ? "control" : "data", name, $time);
      end
    end
  endtask

  // link outputs change on the receive clock, whose edges are edges of the full-rate clock
  logic [PORTS-1:0] link_started = '0;

  for (genvar port = 0; port < PORTS; port++) begin : g_link_check
    int edges;

    always @(negedge lnk_clk_full[port]) begin
      edges++;
      if (edges > SETTLE_CYCLES) begin
        expect_known($sformatf("lnk%0d_credit", port), lnk_credit[port], 1'b1);
        expect_known($sformatf("lnk%0d_credit_ready", port), lnk_credit_ready[port], 1'b1);
        expect_known($sformatf("lnk%0d_credit_half", port), lnk_credit_half[port], 1'b1);
        if (lnk_credit_ready[port] === 1'b1) begin
          link_started[port] <= 1'b1;
        end
      end
    end
  end

  // Partition outputs are read at the partitions' pins, so that a partition's netlist is checked inside the top's
  // RTL as well. Data only while offered.
  task automatic expect_partition_known(int port, logic req_valid, logic [2:0] req_bank, logic line_valid,
                                        logic [LINE_ADDR_BITS-1:0] addr, logic [GROUP_BITS-1:0] group,
                                        logic [FLIT_BITS-1:0] data, logic [LINE_BYTES-1:0] be,
                                        logic [PIECE_BITS-1:0] pieces, logic done, logic [63:0] rdata);
    string name = $sformatf("u_port%0d", port);

    expect_known({name, ".ln_req_valid"}, req_valid, 1'b1);
    if (req_valid !== 1'b0) begin
      expect_known({name, ".ln_req_bank"}, req_bank, 1'b0);
    end
    expect_known({name, ".ln_valid"}, line_valid, 1'b1);
    if (line_valid !== 1'b0) begin
      expect_known({name, ".ln_addr"}, addr, 1'b0);
      expect_known({name, ".ln_group"}, group, 1'b0);
      expect_known({name, ".ln_data"}, data, 1'b0);
      expect_known({name, ".ln_be"}, be, 1'b0);
      expect_known({name, ".ln_pieces"}, pieces, 1'b0);
    end
    expect_known({name, ".cfg_done"}, done, 1'b1);
    if (done !== 1'b0) begin
      expect_known({name, ".cfg_rdata"}, rdata, 1'b0);
    end
  endtask

  // core outputs, data only while offered
  int core_edges;

  always @(negedge core_clk) begin
    core_edges++;
    if (core_edges > SETTLE_CYCLES) begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        expect_known($sformatf("wch%0d_valid", channel), wch_valid[channel], 1'b1);
        if (wch_valid[channel] !== 1'b0) begin
          expect_known($sformatf("wch%0d_addr", channel), wch_addr[channel], 1'b0);
          expect_known($sformatf("wch%0d_group", channel), wch_group[channel], 1'b0);
          expect_known($sformatf("wch%0d_data", channel), wch_data[channel], 1'b0);
          expect_known($sformatf("wch%0d_be", channel), wch_be[channel], 1'b0);
        end
      end
      expect_known("ntf_valid", ntf_valid, 1'b1);
      if (ntf_valid !== 1'b0) begin
        expect_known("ntf_group", ntf_group, 1'b0);
      end

      expect_partition_known(0, u_dut.u_port0.ln_req_valid, u_dut.u_port0.ln_req_bank, u_dut.u_port0.ln_valid,
                             u_dut.u_port0.ln_addr, u_dut.u_port0.ln_group, u_dut.u_port0.ln_data,
                             u_dut.u_port0.ln_be, u_dut.u_port0.ln_pieces, u_dut.u_port0.cfg_done,
                             u_dut.u_port0.cfg_rdata);
      expect_partition_known(1, u_dut.u_port1.ln_req_valid, u_dut.u_port1.ln_req_bank, u_dut.u_port1.ln_valid,
                             u_dut.u_port1.ln_addr, u_dut.u_port1.ln_group, u_dut.u_port1.ln_data,
                             u_dut.u_port1.ln_be, u_dut.u_port1.ln_pieces, u_dut.u_port1.cfg_done,
                             u_dut.u_port1.cfg_rdata);
      expect_partition_known(2, u_dut.u_port2.ln_req_valid, u_dut.u_port2.ln_req_bank, u_dut.u_port2.ln_valid,
                             u_dut.u_port2.ln_addr, u_dut.u_port2.ln_group, u_dut.u_port2.ln_data,
                             u_dut.u_port2.ln_be, u_dut.u_port2.ln_pieces, u_dut.u_port2.cfg_done,
                             u_dut.u_port2.cfg_rdata);
      expect_partition_known(3, u_dut.u_port3.ln_req_valid, u_dut.u_port3.ln_req_bank, u_dut.u_port3.ln_valid,
                             u_dut.u_port3.ln_addr, u_dut.u_port3.ln_group, u_dut.u_port3.ln_data,
                             u_dut.u_port3.ln_be, u_dut.u_port3.ln_pieces, u_dut.u_port3.cfg_done,
                             u_dut.u_port3.cfg_rdata);
    end
  end

  // fabric outputs
  // ahb_hrdata is not checked, because no read is issued
  int fab_edges;

  always @(negedge fab_clk) begin
    fab_edges++;
    if (fab_edges > SETTLE_CYCLES) begin
      expect_known("ahb_hreadyout", ahb_hreadyout, 1'b1);
      expect_known("ahb_hresp", ahb_hresp, 1'b1);
    end
  end

  // reset and release
  initial begin
    #(RESET_TIME);
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    lnk_rst_n = '1;
    repeat (RUN_CYCLES) @(posedge core_clk);

    $display("FIGURE samples %0d", samples);
    $display("FIGURE unknown_control %0d", unknown_control);
    $display("FIGURE unknown_data %0d", unknown_data);
    $display("FIGURE links_started %0d", $countones(link_started));
    if (unknown_control + unknown_data > 0) begin
      $display("CHECK FAIL xcheck: %0d unknown control and %0d unknown data samples, first %s", unknown_control,
               unknown_data, first_unknown);
      $fatal(1);
    end
    if (link_started != '1) begin
      $display("CHECK FAIL xcheck: credit_ready rose on %0d of %0d links within %0d core cycles", $countones(link_started),
               PORTS, RUN_CYCLES);
      $fatal(1);
    end
    $display("CHECK PASS xcheck");
    $finish;
  end

endmodule
