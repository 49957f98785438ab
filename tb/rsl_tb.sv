module rsl_tb;

  import rsl_pkg::*;
  import rsl_tb_pkg::*;

  // clocks and resets
  logic core_clk;
  logic fab_clk;
  logic scan_clk;
  logic core_rst_n;
  logic fab_rst_n;

  // link ports
  logic         lnk_clk_full [4];
  logic         lnk_clk_half [4];
  logic         lnk_rst_n [4];
  logic         lnk_rate_half [4];
  logic         lnk_flit_valid [4];
  logic         lnk_flit_head [4];
  logic [511:0] lnk_flit_data [4];
  logic         lnk_credit [4];
  logic         lnk_credit_ready [4];
  logic         lnk_credit_half [4];

  // write channels
  logic         wch_valid [8];
  logic [33:0]  wch_addr [8];
  logic [7:0]   wch_group [8];
  logic [511:0] wch_data [8];
  logic [63:0]  wch_be [8];
  logic         wch_ready [8];
  logic         wch_ack [8];

  // notifications
  logic         ntf_valid;
  logic [7:0]   ntf_group;
  logic         ntf_ready;

  // ahb-lite
  logic         ahb_hsel;
  logic [31:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [2:0]   ahb_hburst;
  logic [3:0]   ahb_hprot;
  logic         ahb_hready;
  logic [31:0]  ahb_hwdata;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;

  // scan
  logic                   scan_en;
  logic                   test_mode;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  // run settings
  string       test_name;
  string       sustained_mix;
  int unsigned seed;
  real         core_period;
  real         watchdog_ns;
  traffic_t    traffic [4];
  logic        rate_request [4];
  bank_cfg_t   bank_cfg [8];
  sink_cfg_t   sink_cfg;
  event        image_check;
  realtime     core_release;
  int unsigned directed_tag;

  // group arming in the background
  bit  arming;
  bit  arming_busy;
  int  arm_groups [$];

  // figures of the run
  int  figure_rate;

  // counter writes made while their group's acknowledgments arrive
  int  race_writes;
  int  race_cycles;
  int  race_busy;
  int  staged_lines;

  // scan_clk stops low once scan_still is set
  bit scan_still;

  assign ahb_hready = ahb_hreadyout;
  assign scan_en = 1'b0;
  assign scan_in = '0;

  initial begin
    core_rst_n = 0;
    fab_rst_n = 0;
    test_mode = 0;
    scan_still = 0;
    for (int p = 0; p < 4; p++) begin
      lnk_rst_n[p] = 0;
      rate_request[p] = 0;
      traffic[p] = '0;
    end
    for (int c = 0; c < 8; c++) begin
      bank_cfg[c] = '{mode: 2'(READY_ALWAYS), percent: 7'd100, stall_max: 8'd0, ack_min: 8'd1, ack_max: 8'd12,
                      hold: 1'b0};
    end
    sink_cfg = '{mode: 2'(READY_ALWAYS), percent: 7'd100, stall_max: 8'd0};
    watchdog_ns = 0;
    directed_tag = 0;
    arming = 0;
    arming_busy = 0;
    figure_rate = -1;
    race_writes = 0;
    race_cycles = 0;
    race_busy = 0;
    staged_lines = 0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("mix=%s", sustained_mix)) begin
      sustained_mix = "lines";
    end
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 0.67797;
    end
  end

  // clocks
  initial begin
    realtime origin;
    longint half;
    core_clk = 0;
    #0.211;

    // Each edge is placed from the first one, so that the mean period stays exact on the picosecond grid rather
    // than rounding every half period (678 ps for 677.97).
    if (test_name == "sustained") begin
      origin = $realtime;
      half = 0;
      forever begin
        core_clk = !core_clk;
        half++;
        #(origin + half * core_period / 2.0 - $realtime);
      end
    end
    forever begin
      core_clk = 1;
      #(core_period / 2.0);
      core_clk = 0;
      #(core_period / 2.0);
    end
  end

  initial begin
    fab_clk = 0;
    #0.097;
    forever begin
      fab_clk = 1;
      #0.625;
      fab_clk = 0;
      #0.625;
    end
  end

  initial begin
    scan_clk = 0;
    #1.3;
    forever begin
      scan_clk = !scan_still;
      #5.0;
      scan_clk = 0;
      #5.0;
    end
  end

  // design
  rsl_top dut (
    .lnk0_clk_full     (lnk_clk_full[0]),
    .lnk0_clk_half     (lnk_clk_half[0]),
    .lnk0_rst_n        (lnk_rst_n[0]),
    .lnk0_rate_half    (lnk_rate_half[0]),
    .lnk0_flit_valid   (lnk_flit_valid[0]),
    .lnk0_flit_head    (lnk_flit_head[0]),
    .lnk0_flit_data    (lnk_flit_data[0]),
    .lnk0_credit       (lnk_credit[0]),
    .lnk0_credit_ready (lnk_credit_ready[0]),
    .lnk0_credit_half  (lnk_credit_half[0]),

    .lnk1_clk_full     (lnk_clk_full[1]),
    .lnk1_clk_half     (lnk_clk_half[1]),
    .lnk1_rst_n        (lnk_rst_n[1]),
    .lnk1_rate_half    (lnk_rate_half[1]),
    .lnk1_flit_valid   (lnk_flit_valid[1]),
    .lnk1_flit_head    (lnk_flit_head[1]),
    .lnk1_flit_data    (lnk_flit_data[1]),
    .lnk1_credit       (lnk_credit[1]),
    .lnk1_credit_ready (lnk_credit_ready[1]),
    .lnk1_credit_half  (lnk_credit_half[1]),

    .lnk2_clk_full     (lnk_clk_full[2]),
    .lnk2_clk_half     (lnk_clk_half[2]),
    .lnk2_rst_n        (lnk_rst_n[2]),
    .lnk2_rate_half    (lnk_rate_half[2]),
    .lnk2_flit_valid   (lnk_flit_valid[2]),
    .lnk2_flit_head    (lnk_flit_head[2]),
    .lnk2_flit_data    (lnk_flit_data[2]),
    .lnk2_credit       (lnk_credit[2]),
    .lnk2_credit_ready (lnk_credit_ready[2]),
    .lnk2_credit_half  (lnk_credit_half[2]),

    .lnk3_clk_full     (lnk_clk_full[3]),
    .lnk3_clk_half     (lnk_clk_half[3]),
    .lnk3_rst_n        (lnk_rst_n[3]),
    .lnk3_rate_half    (lnk_rate_half[3]),
    .lnk3_flit_valid   (lnk_flit_valid[3]),
    .lnk3_flit_head    (lnk_flit_head[3]),
    .lnk3_flit_data    (lnk_flit_data[3]),
    .lnk3_credit       (lnk_credit[3]),
    .lnk3_credit_ready (lnk_credit_ready[3]),
    .lnk3_credit_half  (lnk_credit_half[3]),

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

  // link adapters, each port with its own clock phase
  for (genvar p = 0; p < 4; p++) begin : g_port
    initial begin
      lnk_clk_full[p] = 0;
      lnk_clk_half[p] = 0;
      #0.001;
      if (test_name == "sustained") begin
        #(link_phase(p));
      end else begin
        #(0.033 + 0.181 * p + 0.003 * (seed % 37));
      end
      forever begin
        lnk_clk_full[p] = 1;
        lnk_clk_half[p] = !lnk_clk_half[p];
        #0.4;
        lnk_clk_full[p] = 0;
        #0.4;
      end
    end

    rsl_tb_link #(
      .PORT(p)
    ) u_link (
      .clk_full     (lnk_clk_full[p]),
      .clk_half     (lnk_clk_half[p]),
      .link_rst_n   (lnk_rst_n[p]),
      .core_rst_n   (core_rst_n),
      .rate_half    (lnk_rate_half[p]),
      .flit_valid   (lnk_flit_valid[p]),
      .flit_head    (lnk_flit_head[p]),
      .flit_data    (lnk_flit_data[p]),
      .credit       (lnk_credit[p]),
      .credit_ready (lnk_credit_ready[p]),
      .credit_half  (lnk_credit_half[p]),
      .traffic      (traffic[p]),
      .rate_request (rate_request[p]),
      .seed         (seed)
    );
  end

  // banks behind the write channels
  for (genvar c = 0; c < 8; c++) begin : g_channel
    rsl_tb_bank #(
      .CHANNEL(c)
    ) u_bank (
      .clk   (core_clk),
      .rst_n (core_rst_n),
      .valid (wch_valid[c]),
      .addr  (wch_addr[c]),
      .group (wch_group[c]),
      .data  (wch_data[c]),
      .be    (wch_be[c]),
      .ready (wch_ready[c]),
      .ack   (wch_ack[c]),
      .cfg   (bank_cfg[c]),
      .seed  (seed)
    );

    always @(image_check) begin
      u_bank.check_image();
    end
  end

  rsl_tb_ntf u_ntf (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .valid (ntf_valid),
    .group (ntf_group),
    .ready (ntf_ready),
    .cfg   (sink_cfg),
    .seed  (seed)
  );

  rsl_tb_ahb u_ahb (
    .clk       (fab_clk),
    .rst_n     (fab_rst_n),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hburst    (ahb_hburst),
    .hprot     (ahb_hprot),
    .hwdata    (ahb_hwdata),
    .hrdata    (ahb_hrdata),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp),
    .seed      (seed)
  );

  rsl_tb_scoreboard u_scoreboard (
    .core_clk (core_clk)
  );

  // core-clock outputs move only at a rising edge
  logic [618:0] channel_early [8];
  logic [8:0]   notify_early;

  function automatic logic [618:0] channel_outputs(int c);
    return {wch_valid[c], wch_addr[c], wch_group[c], wch_be[c], wch_data[c]};
  endfunction

  always @(posedge core_clk) begin
    if (!test_mode) begin
      #(core_period / 4.0);
      for (int c = 0; c < 8; c++) begin
        channel_early[c] = channel_outputs(c);
      end
      notify_early = {ntf_valid, ntf_group};
      #(core_period / 2.0);
      for (int c = 0; c < 8; c++) begin
        if (!test_mode && channel_early[c] !== channel_outputs(c)) begin
          fail($sformatf("channel %0d outputs changed in the middle of a core cycle", c));
        end
      end
      if (!test_mode && notify_early !== {ntf_valid, ntf_group}) begin
        fail("notification outputs changed in the middle of a core cycle");
      end
    end
  end

  // A phase of its own for each port and seed, in even picoseconds, so that every link edge falls on an odd
  // picosecond and a window that starts on an even one counts whole receive cycles.
  function automatic real link_phase(int port);
    bit [63:0] state;
    state = seed_state(seed, 500 + port);
    return 0.002 * real'(state[63:32] % 400);
  endfunction

  // access to the adapters and banks
  function automatic longint link_status(int port, int item);
    case (port)
      0: return g_port[0].u_link.status(item);
      1: return g_port[1].u_link.status(item);
      2: return g_port[2].u_link.status(item);
      default: return g_port[3].u_link.status(item);
    endcase
  endfunction

  function automatic store_t adapter_store(int port);
    case (port)
      0: return g_port[0].u_link.generate_store();
      1: return g_port[1].u_link.generate_store();
      2: return g_port[2].u_link.generate_store();
      default: return g_port[3].u_link.generate_store();
    endcase
  endfunction

  function automatic void push_store(int port, store_t store);
    case (port)
      0: g_port[0].u_link.push(store);
      1: g_port[1].u_link.push(store);
      2: g_port[2].u_link.push(store);
      default: g_port[3].u_link.push(store);
    endcase
  endfunction

  function automatic int bank_outstanding(int channel);
    case (channel)
      0: return g_channel[0].u_bank.outstanding();
      1: return g_channel[1].u_bank.outstanding();
      2: return g_channel[2].u_bank.outstanding();
      3: return g_channel[3].u_bank.outstanding();
      4: return g_channel[4].u_bank.outstanding();
      5: return g_channel[5].u_bank.outstanding();
      6: return g_channel[6].u_bank.outstanding();
      default: return g_channel[7].u_bank.outstanding();
    endcase
  endfunction

  function automatic longint bank_transfers(int channel);
    case (channel)
      0: return g_channel[0].u_bank.transfers;
      1: return g_channel[1].u_bank.transfers;
      2: return g_channel[2].u_bank.transfers;
      3: return g_channel[3].u_bank.transfers;
      4: return g_channel[4].u_bank.transfers;
      5: return g_channel[5].u_bank.transfers;
      6: return g_channel[6].u_bank.transfers;
      default: return g_channel[7].u_bank.transfers;
    endcase
  endfunction

  function automatic void bank_permit(int channel, int count);
    case (channel)
      0: g_channel[0].u_bank.permit(count);
      1: g_channel[1].u_bank.permit(count);
      2: g_channel[2].u_bank.permit(count);
      3: g_channel[3].u_bank.permit(count);
      4: g_channel[4].u_bank.permit(count);
      5: g_channel[5].u_bank.permit(count);
      6: g_channel[6].u_bank.permit(count);
      default: g_channel[7].u_bank.permit(count);
    endcase
  endfunction

  function automatic void link_watch_ready(int port);
    case (port)
      0: g_port[0].u_link.watch_ready();
      1: g_port[1].u_link.watch_ready();
      2: g_port[2].u_link.watch_ready();
      default: g_port[3].u_link.watch_ready();
    endcase
  endfunction

  function automatic void fail(string text);
    u_scoreboard.fail(text);
  endfunction

  function automatic store_t store_of(int segment, bit [39:0] offset, int length, int group);
    store_t store;
    directed_tag++;
    store.stray = 0;
    store.segment = 8'(segment);
    store.offset = offset;
    store.length = 13'(length);
    store.group = 8'(group);
    store.tag = 32'hd0000000 ^ (seed * 32'h01000193) ^ directed_tag;
    return store;
  endfunction

  function automatic store_t stray_flit();
    store_t store;
    store = store_of(0, 0, 0, 0);
    store.stray = 1;
    return store;
  endfunction

  function automatic traffic_t profile(int kind, int segment, int region, int length, int align, int group_base,
                                       int group_count, int group_stride);
    traffic_t setting;
    setting = '0;
    setting.enable = 1;
    setting.profile = 2'(kind);
    setting.segment = 8'(segment);
    setting.region = 28'(region);
    setting.length = 13'(length);
    setting.align = 7'(align);
    setting.group_base = 8'(group_base);
    setting.group_count = 9'(group_count);
    setting.group_stride = 8'(group_stride);
    setting.junk = 1;
    return setting;
  endfunction

  function automatic bank_cfg_t bank_setting(int mode, int percent, int stall_max, int ack_min, int ack_max);
    return '{mode: 2'(mode), percent: 7'(percent), stall_max: 8'(stall_max), ack_min: 8'(ack_min),
             ack_max: 8'(ack_max), hold: 1'b0};
  endfunction

  function automatic void set_banks(bank_cfg_t setting);
    for (int c = 0; c < 8; c++) begin
      bank_cfg[c] = setting;
    end
  endfunction

  function automatic bit [33:0] private_base(int port);
    return 34'h0100_0000 + 34'(port) * 34'h0010_0000;
  endfunction

  localparam bit [33:0] SHARED_BASE = 34'h0200_0000;

  // a line completed by a merge skips the 16-cycle wait that the 40-cycle bound of a piece allows for
  localparam int COMPLETE_CYCLES = 40 - 16;

  // a line write may leave early once fewer than three of the 14 entries are free, so merges are required only while
  // a probe and the held lines take at most 11
  localparam int QUIET_ENTRIES = 14 - 3;
  localparam int CHURN_STORES = 300;

  // register access
  task automatic ahb_write(bit [31:0] address, bit [31:0] value);
    bit [31:0] rdata;
    bit error;
    bit aborted;
    u_ahb.transfer(1, address, value, 3'd2, rdata, error, aborted);
    if (error || aborted) begin
      fail($sformatf("write of 0x%04h ended with %s", address, aborted ? "an abort" : "ERROR"));
    end
  endtask

  task automatic ahb_read(bit [31:0] address, output bit [31:0] value);
    bit error;
    bit aborted;
    u_ahb.transfer(0, address, 0, 3'd2, value, error, aborted);
    if (error || aborted) begin
      fail($sformatf("read of 0x%04h ended with %s", address, aborted ? "an abort" : "ERROR"));
    end
  endtask

  task automatic ahb_expect_error(bit write, bit [31:0] address, bit [2:0] size, bit [31:0] value);
    bit [31:0] rdata;
    bit error;
    bit aborted;
    u_ahb.transfer(write, address, value, size, rdata, error, aborted);
    if (!error) begin
      fail($sformatf("%s of 0x%08h size %0d did not end with ERROR", write ? "write" : "read", address, size));
    end
  endtask

  task automatic program_segment(int port, int segment, bit [33:0] base, bit [27:0] size, bit writable, bit valid);
    segment_t entry;
    entry = '{base: base, size: size, writable: writable, valid: valid};
    ahb_write(seg_lo_address(port, segment), base[31:0]);
    ahb_write(seg_hi_address(port, segment), seg_hi_word(entry));
    u_scoreboard.set_segment(port, segment, entry);
  endtask

  task automatic check_segment(int port, int segment);
    bit [31:0] low;
    bit [31:0] high;
    segment_t entry;
    entry = u_scoreboard.table_ref[port][segment];
    ahb_read(seg_lo_address(port, segment), low);
    ahb_read(seg_hi_address(port, segment), high);
    if (low != entry.base[31:0] || high != seg_hi_word(entry)) begin
      fail($sformatf("segment %0d of port %0d reads %08h %08h, expected %08h %08h", segment, port, high, low,
                     seg_hi_word(entry), entry.base[31:0]));
    end
  endtask

  // a notification may follow the write rather than the acknowledgment while the write is on its way
  task automatic set_target(int group, bit [21:0] value, bit armed);
    u_scoreboard.write_target(group, value, armed);
    u_scoreboard.group_write[group] = 1;
    ahb_write(target_address(group), {armed, 9'b0, value});
    u_scoreboard.group_write[group] = 0;
  endtask

  task automatic arm(int group, bit [21:0] value);
    set_target(group, value, 1);
  endtask

  task automatic set_count(int group, bit [21:0] value);
    u_scoreboard.write_count(group, value);
    u_scoreboard.group_write[group] = 1;
    ahb_write(count_address(group), {10'h3ff, value});
    u_scoreboard.group_write[group] = 0;
  endtask

  // a count write to a disarmed group while its acknowledgments arrive, judged later by resolve_count
  task automatic race_count(int group, bit [21:0] value);
    u_scoreboard.begin_count_write(group, value);
    ahb_write(count_address(group), {10'h3ff, value});
    u_scoreboard.end_count_write(group);
  endtask

  task automatic resolve_count(int group);
    bit [31:0] value;
    ahb_read(count_address(group), value);
    u_scoreboard.resolve_count(group, value);
  endtask

  task automatic read_count(int group);
    bit [31:0] value;
    longint start;
    start = u_scoreboard.cycle;
    ahb_read(count_address(group), value);
    u_scoreboard.check_count_read(group, value, start);
  endtask

  task automatic read_target(int group);
    bit [31:0] value;
    ahb_read(target_address(group), value);
    u_scoreboard.check_target_read(group, value);
  endtask

  task automatic read_drops(int port);
    bit [31:0] value;
    ahb_read(drop_address(port), value);
    u_scoreboard.check_drop_read(port, value);
  endtask

  // arm each group for the pieces already sent to it, whenever it is idle
  task automatic arming_loop(real every_ns);
    int group;
    while (arming) begin
      for (int k = 0; k < arm_groups.size() && arming; k++) begin
        group = arm_groups[k];
        if (!u_scoreboard.armed[group] && u_scoreboard.notify_due[group] == 0 &&
            u_scoreboard.created[group] > longint'(u_scoreboard.count[group])) begin
          arm(group, 22'(u_scoreboard.created[group]));
        end
      end
      #(every_ns);
    end
    arming_busy = 0;
  endtask

  task automatic start_arming(int groups [$], real every_ns);
    arm_groups = groups;
    arming = 1;
    arming_busy = 1;
    fork
      arming_loop(every_ns);
    join_none
  endtask

  task automatic stop_arming();
    arming = 0;
    wait (!arming_busy);
  endtask

  function automatic void group_range(ref int groups [$], input int base, input int count, input int stride);
    for (int k = 0; k < count; k++) begin
      groups.push_back(base + k * stride);
    end
  endfunction

  // resets
  task automatic start_up();
    #30;
    @(posedge fab_clk);
    #0.1;
    fab_rst_n = 1;
    for (int p = 0; p < 4; p++) begin
      lnk_rst_n[p] = 1;
    end

    // release the core later, so that the first access after each reset is judged on its own
    #20;
    @(posedge core_clk);
    #0.1;
    core_rst_n = 1;
    core_release = $realtime;
    wait_clearing();
    wait_links_ready();
    for (int p = 0; p < 4; p++) begin
      program_segment(p, 1, private_base(p), 28'h800_0000, 1, 1);
      program_segment(p, 2, SHARED_BASE, 28'h10_0000, 1, 1);
    end
  endtask

  // polls from the first fabric cycle after the release until every register region answers
  task automatic wait_clearing();
    bit [31:0] addresses [6];
    bit [31:0] value;
    bit error;
    bit aborted;
    bit all_okay;
    bit reported;
    realtime limit;
    realtime first_okay;
    bit [31:0] first_address;

    addresses[0] = count_address(0);
    for (int p = 0; p < 4; p++) begin
      addresses[1 + p] = seg_hi_address(p, 0);
    end
    addresses[5] = drop_address(0);
    limit = core_release + 300 * core_period + 40 * 1.25;
    first_okay = 0;
    reported = 0;
    forever begin
      all_okay = 1;
      foreach (addresses[k]) begin
        u_ahb.transfer(0, addresses[k], 0, 3'd2, value, error, aborted);
        if (error || aborted) begin
          all_okay = 0;
          if (first_okay > 0 && !reported) begin
            fail($sformatf("0x%04h answered ERROR %0.1f ns after the core reset, after 0x%04h had answered OKAY at %0.1f ns",
                           addresses[k], $realtime - core_release, first_address, first_okay - core_release));
            reported = 1;
          end
          if ($realtime > limit && !reported) begin
            fail($sformatf("0x%04h still answers ERROR %0.1f ns after the core reset", addresses[k],
                           $realtime - core_release));
            reported = 1;
          end
        end else begin
          // the tables are cleared by now, and credit_ready must follow within 64 receive cycles
          if (first_okay == 0) begin
            first_okay = $realtime;
            first_address = addresses[k];
            for (int p = 0; p < 4; p++) begin
              link_watch_ready(p);
            end
          end
          if (k < 5 ? value != 0 : longint'(value) > u_scoreboard.drop_max[0]) begin
            fail($sformatf("0x%04h reads 0x%08h after the core reset", addresses[k], value));
          end
        end
      end
      if (all_okay) begin
        break;
      end
      if ($realtime > limit + 2000) begin
        break;
      end
    end
  endtask

  task automatic wait_links_ready();
    bit ready;
    realtime limit;
    limit = core_release + 300 * core_period + 64 * 1.6 + 20;
    forever begin
      ready = 1;
      for (int p = 0; p < 4; p++) begin
        if (link_status(p, LINK_READY) == 0) begin
          ready = 0;
        end
      end
      if (ready) begin
        break;
      end
      if ($realtime > limit) begin
        fail("credit_ready still low 300 core cycles after the core reset");
        break;
      end
      #2;
    end
  endtask

  task automatic core_reset_pulse(real hold_ns);
    @(posedge core_clk);
    #0.1;
    core_rst_n = 0;
    u_scoreboard.core_reset();
    #(hold_ns);
    @(posedge core_clk);
    #0.1;
    core_rst_n = 1;
    core_release = $realtime;
  endtask

  task automatic fab_reset_pulse(real hold_ns);
    @(posedge fab_clk);
    #0.1;
    fab_rst_n = 0;
    #(hold_ns);
    @(posedge fab_clk);
    #0.1;
    fab_rst_n = 1;
  endtask

  task automatic link_edge(int port);
    wait (lnk_clk_full[port] == 0);
    wait (lnk_clk_full[port] == 1);
  endtask

  task automatic link_reset_pulse(int port, real hold_ns, bit new_rate);
    link_edge(port);
    #0.1;
    lnk_rst_n[port] = 0;
    u_scoreboard.link_reset(port);
    rate_request[port] = new_rate;
    #(hold_ns);
    link_edge(port);
    #0.1;
    lnk_rst_n[port] = 1;
  endtask

  // traffic control
  function automatic bit links_idle();
    for (int p = 0; p < 4; p++) begin
      if (link_status(p, LINK_IDLE) == 0) begin
        return 0;
      end
    end
    return 1;
  endfunction

  task automatic stop_traffic();
    for (int p = 0; p < 4; p++) begin
      traffic[p].enable = 0;
    end
  endtask

  task automatic wait_links_idle(real limit_ns);
    realtime start;
    start = $realtime;
    while (!links_idle()) begin
      if ($realtime - start > limit_ns) begin
        fail("link adapters still busy");
        break;
      end
      #5;
    end
  endtask

  task automatic wait_rate(int port, real limit_ns);
    realtime start;
    start = $realtime;
    while (link_status(port, LINK_SWITCHING) != 0 || link_status(port, LINK_RATE) != longint'(rate_request[port])) begin
      if ($realtime - start > limit_ns) begin
        fail($sformatf("port %0d rate switch to %0d not finished after %0.0f ns", port, rate_request[port],
                       limit_ns));
        break;
      end
      #2;
    end
  endtask

  // pieces still pending after 200 quiet core cycles can only sit in a merge the matching could not see
  task automatic drain(real limit_ns);
    realtime start;
    longint writes;
    int quiet_cycles;
    stop_traffic();
    wait_links_idle(limit_ns);
    start = $realtime;
    writes = u_scoreboard.line_writes;
    quiet_cycles = 0;
    while (!u_scoreboard.quiet()) begin
      if ($realtime - start > limit_ns) begin
        u_scoreboard.report_outstanding();
        break;
      end
      @(posedge core_clk);
      #0.1;
      quiet_cycles = u_scoreboard.line_writes == writes ? quiet_cycles + 1 : 0;
      writes = u_scoreboard.line_writes;
      if (quiet_cycles == 200) begin
        u_scoreboard.settle(-1);
      end
    end
  endtask

  // lowest accepted flits per 1000 receive cycles over the ports that carry traffic
  task automatic measure(string name, real window_ns, output int result, input bit each_port = 0);
    longint cycles [4];
    longint flits [4];
    longint starved [4];
    int rate [4];
    for (int p = 0; p < 4; p++) begin
      cycles[p] = link_status(p, LINK_RX_CYCLES);
      flits[p] = link_status(p, LINK_ACCEPTED);
      starved[p] = link_status(p, LINK_NO_CREDIT);
    end
    #(window_ns);
    result = 1000;
    for (int p = 0; p < 4; p++) begin
      cycles[p] = link_status(p, LINK_RX_CYCLES) - cycles[p];
      flits[p] = link_status(p, LINK_ACCEPTED) - flits[p];
      rate[p] = cycles[p] == 0 ? 0 : int'(1000 * flits[p] / cycles[p]);
      if (traffic[p].enable && rate[p] < result) begin
        result = rate[p];
      end
    end
    $display("[%0.3f ns] %s: flits per 1000 receive cycles %0d %0d %0d %0d over %0d cycles", $realtime, name,
             rate[0], rate[1], rate[2], rate[3], cycles[0]);
    if (each_port) begin
      for (int p = 0; p < 4; p++) begin
        $display("    port %0d: %0d flits in %0d receive cycles, %0d without a credit", p, flits[p], cycles[p],
                 link_status(p, LINK_NO_CREDIT) - starved[p]);
      end
    end
    if (result < 1000) begin
      fail($sformatf("%s: a port took only %0d flits per 1000 receive cycles", name, result));
      for (int p = 0; p < 4 && !each_port; p++) begin
        $display("    port %0d: %0d receive cycles without a credit", p, link_status(p, LINK_NO_CREDIT) - starved[p]);
      end
    end
  endtask

  // end of every run
  task automatic final_checks();
    int groups [$];
    int rearmed;

    stop_arming();
    stop_traffic();
    for (int p = 0; p < 4; p++) begin
      rate_request[p] = 0;
    end
    set_banks(bank_setting(READY_ALWAYS, 100, 0, 1, 8));
    sink_cfg = '{mode: 2'(READY_ALWAYS), percent: 7'd100, stall_max: 8'd0};
    for (int p = 0; p < 4; p++) begin
      wait_rate(p, 2000);
    end
    drain(20000);
    repeat (64) @(posedge core_clk);

    // nothing left on the ports
    for (int c = 0; c < 8; c++) begin
      if (wch_valid[c]) begin
        fail($sformatf("channel %0d still offers a line", c));
      end
      if (bank_outstanding(c) != 0) begin
        fail($sformatf("channel %0d has %0d lines unacknowledged", c, bank_outstanding(c)));
      end
    end
    if (ntf_valid) begin
      fail("a notification is still offered");
    end
    for (int p = 0; p < 4; p++) begin
      if (link_status(p, LINK_CREDITS) != 64 || link_status(p, LINK_READY) == 0) begin
        fail($sformatf("port %0d holds %0d credits at the end, expected 64", p, link_status(p, LINK_CREDITS)));
      end
    end

    // memory image
    ->image_check;
    #1;
    u_scoreboard.check_unvisited();

    // counters and targets
    for (int g = 0; g < 256; g++) begin
      if (u_scoreboard.used[g]) begin
        groups.push_back(g);
      end
    end
    groups.push_back(255);
    foreach (groups[k]) begin
      read_count(groups[k]);
      read_target(groups[k]);
    end
    for (int p = 0; p < 4; p++) begin
      read_drops(p);
    end

    // arming a group whose count already reaches the target notifies at once
    rearmed = 0;
    foreach (groups[k]) begin
      if (rearmed < 8 && !u_scoreboard.armed[groups[k]] && u_scoreboard.count[groups[k]] != 0) begin
        arm(groups[k], u_scoreboard.count[groups[k]]);
        rearmed++;
      end
    end
    drain(2000);
    u_scoreboard.forget_optional();
    if (test_name == "gating") begin
      test_mode_still();
    end
    report();
  endtask

  // test_mode clocks every register from scan_clk, so with scan_clk still a rate request must not reach credit_half
  task automatic test_mode_still();
    scan_still = 1;
    #12;
    test_mode = 1;
    for (int p = 0; p < 4; p++) begin
      rate_request[p] = 1;
    end
    #40;
    for (int p = 0; p < 4; p++) begin
      if (lnk_credit_half[p] !== 1'b0 || lnk_credit_ready[p] !== 1'b1 || lnk_credit[p] !== 1'b0) begin
        fail($sformatf("port %0d moved in test mode with scan_clk still (credit_half %0d, credit_ready %0d)", p,
                       lnk_credit_half[p], lnk_credit_ready[p]));
      end
    end
  endtask

  task automatic report();
    $display("stores passed %0d dropped %0d, pieces %0d, line writes %0d (%0d merged, %0d pieces), notifications %0d",
             u_scoreboard.stores_passed, u_scoreboard.stores_dropped, u_scoreboard.pieces_made,
             u_scoreboard.line_writes, u_scoreboard.merged_writes, u_scoreboard.pieces_written,
             u_scoreboard.notifications);
    if (u_scoreboard.dropped_optional != 0) begin
      $display("pieces discarded by receive resets %0d", u_scoreboard.dropped_optional);
    end
    $display("notification latency checked %0d times, worst %0d core cycles; ahb accesses %0d, longest wait %0d",
             u_scoreboard.latency_checked, u_scoreboard.latency_worst, u_ahb.accesses, u_ahb.longest_wait);
    $display("notification latency not judged: bank %0d, waiting %0d, sink %0d, access %0d, write on its way %0d",
             u_scoreboard.latency_dropped[CONTENTION_BANK], u_scoreboard.latency_dropped[CONTENTION_WAITING],
             u_scoreboard.latency_dropped[CONTENTION_SINK], u_scoreboard.latency_dropped[CONTENTION_ACCESS],
             u_scoreboard.latency_dropped[CONTENTION_WRITE]);
    if (figure_rate >= 0) begin
      $display("FIGURE rx_flits_per_kcycle %0d", figure_rate);
    end
    if (u_scoreboard.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", u_scoreboard.errors);
    end
    $finish;
  endtask

  // sustained load for throughput and power, then idle, then every store in one group
  task automatic test_workload();
    int groups [$];
    int rate;
    real window;
    realtime full_start;
    realtime full_end;

    window = 1600.0;
    set_banks(bank_setting(READY_ALWAYS, 100, 0, 2, 16));
    for (int p = 0; p < 4; p++) begin
      traffic[p] = profile(PROFILE_SEQUENTIAL, 1, 32'h40000, 4096, 64, 16 + p, 4, 4);
      traffic[p].junk = 0;
    end
    group_range(groups, 16, 16, 1);
    start_arming(groups, 300);
    #600;

    full_start = $realtime;
    measure("four ports, 4 KB stores", window, rate);
    figure_rate = rate;
    full_end = $realtime;
    stop_traffic();
    arming = 0;
    $display("FIGURE full_start_ns %0d", longint'(full_start));
    $display("FIGURE full_end_ns %0d", longint'(full_end));
    #(window);
    $display("FIGURE idle_end_ns %0d", longint'($realtime));
    stop_arming();

    // all ports in one group
    for (int p = 0; p < 4; p++) begin
      traffic[p] = profile(PROFILE_SEQUENTIAL, 1, 32'h40000, 4096, 64, 77, 1, 1);
      traffic[p].junk = 0;
    end
    #400;
    measure("four ports, 4 KB stores, one group", window / 2, rate);
    stop_traffic();
    wait_links_idle(2000);
    arm(77, 22'(u_scoreboard.created[77]));
  endtask

  // each port switches rate both ways while the others carry traffic
  task automatic test_rate_switch();
    int groups [$];

    set_banks(bank_setting(READY_RANDOM, 85, 0, 1, 20));
    for (int p = 0; p < 4; p++) begin
      traffic[p] = profile(PROFILE_RANDOM, 1, 32'h10000, 600, 1, 40 + p, 4, 4);
    end
    group_range(groups, 40, 16, 1);
    start_arming(groups, 250);
    #300;

    for (int p = 0; p < 4; p++) begin
      rate_request[p] = 1;
      wait_rate(p, 1000);
      #500;
      rate_request[p] = 0;
      wait_rate(p, 1000);
      #200;
    end

    // two ports together, and back as soon as they follow
    rate_request[1] = 1;
    rate_request[3] = 1;
    wait_rate(1, 1000);
    wait_rate(3, 1000);
    rate_request[1] = 0;
    rate_request[3] = 0;
    wait_rate(1, 1000);
    wait_rate(3, 1000);
    #200;

    for (int p = 0; p < 4; p++) begin
      $display("port %0d: %0d rate switches, longest %0d ps", p, link_status(p, LINK_SWITCHES),
               link_status(p, LINK_SWITCH_PS));
    end
  endtask

  // core reset in mid-traffic with lines outstanding at the banks
  task automatic test_core_reset();
    int groups [$];
    realtime asserted;

    set_banks(bank_setting(READY_RANDOM, 80, 0, 8, 40));
    for (int p = 0; p < 4; p++) begin
      traffic[p] = profile(PROFILE_RANDOM, 1, 32'h10000, 2048, 1, 48 + p, 4, 4);
    end
    group_range(groups, 48, 16, 1);
    start_arming(groups, 200);
    #1200;
    stop_arming();

    @(posedge core_clk);
    #0.1;
    core_rst_n = 0;
    asserted = $realtime;
    u_scoreboard.core_reset();

    // the first store after the reset meets the cleared table
    stop_traffic();
    for (int p = 0; p < 4; p++) begin
      push_store(p, store_of(1, 40'h100 * p, 100, 50));
    end

    ahb_expect_error(0, count_address(48), 3'd2, 0);
    ahb_expect_error(1, target_address(49), 3'd2, 32'h8000_0005);
    for (int p = 0; p < 4; p++) begin
      if (lnk_credit_ready[p]) begin
        fail($sformatf("port %0d credit_ready high while the core is in reset", p));
      end
    end
    #(12.0 - ($realtime - asserted));
    @(posedge core_clk);
    #0.1;
    core_rst_n = 1;
    core_release = $realtime;
    wait_clearing();
    wait_links_ready();
    wait_links_idle(2000);
    repeat (100) @(posedge core_clk);

    // every field of every entry is cleared
    read_count(48);
    read_target(49);
    for (int p = 0; p < 4; p++) begin
      check_segment(p, 1);
      read_drops(p);
    end

    for (int p = 0; p < 4; p++) begin
      program_segment(p, 1, private_base(p), 28'h800_0000, 1, 1);
      program_segment(p, 2, SHARED_BASE, 28'h10_0000, 1, 1);
      traffic[p] = profile(PROFILE_RANDOM, 1, 32'h10000, 2048, 1, 48 + p, 4, 4);
    end
    start_arming(groups, 200);
    #1000;
  endtask

  // fabric reset in mid-traffic and in the middle of accesses
  task automatic test_fab_reset();
    int groups [$];
    bit [31:0] value;
    bit [31:0] rdata;
    bit error;
    bit aborted;

    set_banks(bank_setting(READY_RANDOM, 90, 0, 1, 16));
    for (int p = 0; p < 4; p++) begin
      traffic[p] = profile(PROFILE_RANDOM, 1, 32'h10000, 1024, 1, 64 + p, 4, 4);
    end
    group_range(groups, 64, 16, 1);
    start_arming(groups, 200);
    #800;
    stop_arming();

    // a write cut by the reset may or may not take effect
    fork
      u_ahb.transfer(1, count_address(200), 32'h155, 3'd2, rdata, error, aborted);
      begin
        repeat (3) @(posedge fab_clk);
        fab_reset_pulse(8);
      end
    join
    if (!aborted) begin
      $display("note: the write to GROUP_COUNT(200) ended before the fabric reset");
    end
    u_ahb.transfer(0, count_address(200), 0, 3'd2, value, error, aborted);
    if (error || aborted) begin
      fail("first access after the fabric reset did not end OKAY");
    end
    ahb_read(count_address(200), rdata);
    if (rdata != 0 && rdata != 32'h155) begin
      fail($sformatf("GROUP_COUNT(200) reads 0x%0h after a cut write of 0x155", rdata));
    end else if (value != rdata) begin
      fail($sformatf("first read after the fabric reset returned 0x%0h, the next one 0x%0h", value, rdata));
    end
    u_scoreboard.write_count(200, rdata[21:0]);

    // accesses whose address phase meets the first edge after the release
    u_scoreboard.write_count(210, 22'h77);
    fork
      fab_reset_pulse(8);
      u_ahb.transfer_at_release(1, count_address(210), 32'h77, rdata, error, aborted);
    join
    if (error || aborted) begin
      fail("write in the first cycle after the fabric reset did not end OKAY");
    end
    fork
      fab_reset_pulse(8);
      u_ahb.transfer_at_release(0, count_address(210), 0, value, error, aborted);
    join
    if (error || aborted || value != 32'h77) begin
      fail($sformatf("read in the first cycle after the fabric reset returned 0x%0h (error %0d), expected 0x77", value,
                     error));
    end

    // a read cut by the reset, then a write first
    fork
      u_ahb.transfer(0, count_address(64), 0, 3'd2, rdata, error, aborted);
      begin
        repeat (2) @(posedge fab_clk);
        fab_reset_pulse(8);
      end
    join
    program_segment(0, 9, private_base(0) + 34'h8000, 28'h4000, 1, 1);
    check_segment(0, 9);
    program_segment(0, 9, private_base(0) + 34'h8000, 28'h4000, 1, 1);

    start_arming(groups, 200);
    #800;
  endtask

  // each port's receive reset in mid-traffic, with ports 2 and 3 back at half rate
  task automatic test_link_reset();
    int groups [$];
    realtime start;

    set_banks(bank_setting(READY_RANDOM, 85, 0, 1, 24));
    for (int p = 0; p < 4; p++) begin
      push_store(p, store_of(9, 0, 64, 90));
      push_store(p, store_of(9, 64, 200, 90));
      traffic[p] = profile(PROFILE_RANDOM, 1, 32'h10000, 4096, 1, 80 + p, 4, 4);
    end
    group_range(groups, 80, 16, 1);
    start_arming(groups, 200);
    #500;

    rate_request[2] = 1;
    wait_rate(2, 1000);
    #200;

    // the port's table and drop counter answer during its reset and in the first access after the release
    for (int p = 0; p < 4; p++) begin
      fork
        link_reset_pulse(p, 10, p == 3 ? 1'b1 : rate_request[p]);
        begin
          #2;
          check_segment(p, 1);
          read_drops(p);
        end
      join
      start = $realtime;
      while (link_status(p, LINK_READY) == 0) begin
        if ($realtime - start > 300) begin
          fail($sformatf("port %0d credit_ready still low after its receive reset", p));
          break;
        end
        #1;
      end
      #400;
    end

    rate_request[2] = 0;
    rate_request[3] = 0;
    wait_rate(2, 1000);
    wait_rate(3, 1000);
    #300;
    for (int p = 0; p < 4; p++) begin
      $display("port %0d: %0d stores cut by resets", p, link_status(p, LINK_CUT));
    end
  endtask

  // segment checks, odd lengths, table writes during lookups, register errors
  task automatic test_table();
    bit [31:0] value;
    segment_t entry;
    segment_t entries [2];

    for (int p = 0; p < 4; p++) begin
      program_segment(p, 3, private_base(p) + 34'h1000, 28'h10000, 1, 0);
      program_segment(p, 4, private_base(p) + 34'h2000, 28'h10000, 0, 1);
      program_segment(p, 5, private_base(p) + 34'h3000, 28'd1000, 1, 1);
      program_segment(p, 6, 34'h0400_0000 + 34'(p) * 34'h0040_0000, 28'hfff_ffff, 1, 1);
      program_segment(p, 7, 34'h3_ffff_fffe, 28'h10_0000, 1, 1);
    end

    for (int p = 0; p < 4; p++) begin
      push_store(p, store_of(3, 0, 64, 100 + p));
      push_store(p, store_of(4, 0, 64, 100 + p));
      push_store(p, store_of(5, 900, 100, 100 + p));
      push_store(p, store_of(5, 901, 100, 100 + p));
      push_store(p, store_of(5, 0, 1000, 100 + p));
      push_store(p, store_of(5, 999, 1, 100 + p));
      push_store(p, store_of(5, 1000, 1, 100 + p));
      push_store(p, store_of(6, 40'h1000_0000, 1, 100 + p));
      push_store(p, store_of(6, 40'hff_ffff_fff0, 32, 100 + p));
      push_store(p, store_of(6, 40'h0fff_ffc0, 63, 100 + p));
      push_store(p, store_of(6, 40'h0fff_ffc0, 64, 100 + p));
      push_store(p, store_of(7, 64 + 8 * p, 256, 100 + p));
      push_store(p, store_of(1, 40'h100, 0, 100 + p));
      push_store(p, store_of(1, 40'h200, 4097, 100 + p));
      push_store(p, stray_flit());
      push_store(p, store_of(1, 40'h300, 8191, 100 + p));
      push_store(p, stray_flit());
      push_store(p, store_of(1, 40'h400, 100, 100 + p));
    end
    wait_links_idle(4000);
    repeat (200) @(posedge core_clk);
    for (int p = 0; p < 4; p++) begin
      read_drops(p);
    end

    // table writes while ports 0 and 1 look up the same tables
    traffic[0] = profile(PROFILE_RANDOM, 1, 32'h8000, 64, 1, 104, 1, 1);
    traffic[1] = profile(PROFILE_RANDOM, 1, 32'h8000, 64, 1, 105, 1, 1);
    for (int k = 0; k < 8; k++) begin
      program_segment(0, 1, private_base(0), 28'h800_0000, 1, 1);
      program_segment(0, 20 + k, 34'h0_0123_4560 + 34'(k), 28'(k * 4096 + 7), k[0], 1);
      check_segment(0, 20 + k);
      program_segment(1, 30 + k, 34'h2_0000_0000 + 34'(k * 8), 28'(k * 64 + 1), 1, k[1]);
      check_segment(1, 30 + k);
      check_segment(1, 1);
    end
    stop_traffic();
    wait_links_idle(2000);

    // port 0 looks up an entry that is rewritten with another base, and each store lands whole on one of two lines
    entries[0] = '{base: 34'h0300_0000, size: 28'h10000, writable: 1, valid: 1};
    entries[1] = '{base: 34'h0310_0000, size: 28'h10000, writable: 1, valid: 1};
    program_segment(0, 60, entries[0].base, entries[0].size, 1, 1);
    u_scoreboard.set_either(0, 60, entries[1]);
    traffic[0] = profile(PROFILE_SEQUENTIAL, 60, 32'h10000, 64, 64, 106, 1, 1);
    for (int k = 1; k <= 8; k++) begin
      u_scoreboard.set_either(0, 60, entries[(k + 1) % 2]);
      u_scoreboard.set_segment(0, 60, entries[k % 2]);
      program_segment(0, 60, entries[k % 2].base, entries[k % 2].size, 1, 1);
    end
    stop_traffic();
    wait_links_idle(2000);
    repeat (100) @(posedge core_clk);
    u_scoreboard.clear_either(0, 60);
    push_store(0, store_of(60, 40'hff00, 64, 106));
    wait_links_idle(2000);

    // SEG_LO only stages a value until a SEG_HI write
    program_segment(1, 40, 34'h0_0000_1111, 28'h100, 1, 1);
    ahb_write(seg_lo_address(1, 40), 32'h2222_2222);
    check_segment(1, 40);
    entry = '{base: {2'b01, 32'h2222_2222}, size: 28'h200, writable: 0, valid: 1};
    ahb_write(seg_hi_address(2, 41), seg_hi_word(entry));
    u_scoreboard.set_segment(2, 41, entry);
    check_segment(2, 41);

    // accesses that must end with ERROR and change nothing
    ahb_expect_error(0, 32'h3010, 3'd2, 0);
    ahb_expect_error(1, 32'h2800, 3'd2, 5);
    ahb_expect_error(1, 32'h2002, 3'd2, 7);
    ahb_expect_error(1, count_address(1), 3'd1, 9);
    ahb_expect_error(0, count_address(1), 3'd0, 0);
    ahb_expect_error(1, 32'h3ffc, 3'd2, 3);
    read_count(0);
    read_count(1);
    u_ahb.empty_transfer(2'b00, count_address(2));
    u_ahb.empty_transfer(2'b01, count_address(3));

    // only address bits 13 to 0 are decoded, and unused bits are ignored
    ahb_read(32'habcd_3000, value);
    u_scoreboard.check_drop_read(0, value);
    u_scoreboard.write_target(110, 22'd5, 0);
    ahb_write(target_address(110), 32'h7fc0_0005);
    read_target(110);
    set_count(111, 22'h2a);
    read_count(111);

    // any write clears a drop counter, and saturation at 2^32 - 1 would take 2^32 dropped stores, so it is not run
    ahb_write(drop_address(1), 32'h1234);
    u_scoreboard.clear_drops(1);
    read_drops(1);
  endtask

  // merges and their ordering hazards
  task automatic test_merge();
    set_banks(bank_setting(READY_ALWAYS, 100, 0, 2, 10));

    // two groups sharing a line
    arm(3, 2);
    arm(4, 1);
    push_store(0, store_of(1, 40'h1000, 96, 3));
    push_store(0, store_of(1, 40'h1060, 32, 4));

    // 200 rewrites of one word in one group
    arm(9, 200);
    for (int k = 0; k < 200; k++) begin
      push_store(1, store_of(1, 40'h2008, 8, 9));
    end

    // A (group 1), B (group 2), C (group 1) to one byte, and a line filled by eight stores
    arm(1, 2);
    arm(2, 1);
    arm(5, 8);
    push_store(2, store_of(1, 40'h3005, 1, 1));
    push_store(2, store_of(1, 40'h3005, 1, 2));
    push_store(2, store_of(1, 40'h3005, 1, 1));
    for (int k = 0; k < 8; k++) begin
      push_store(2, store_of(1, 40'h5000 + 40'(8 * k), 8, 5));
    end
    drain(4000);

    // group 11 then group 12 on the same bytes while the other ports crowd channel 0
    bank_cfg[0] = bank_setting(READY_RANDOM, 40, 0, 1, 6);
    for (int p = 0; p < 3; p++) begin
      traffic[p] = profile(PROFILE_SCATTER, 1, 32'h40000, 16, 8, 30 + p, 1, 1);
      traffic[p].lane_lock = 1;
      traffic[p].lane = 0;
    end
    arm(11, 24);
    arm(12, 24);
    #200;
    for (int k = 0; k < 24; k++) begin
      push_store(3, store_of(1, 40'h4010 + 40'(512 * k), 8, 11));
      push_store(3, store_of(1, 40'h4010 + 40'(512 * k), 8, 12));
    end
    #600;
    stop_traffic();
    drain(4000);

    // two ports on the same bytes
    for (int k = 0; k < 6; k++) begin
      push_store(0, store_of(2, 40'h800 + 40'(16 * k), 200, 6));
      push_store(1, store_of(2, 40'h810 + 40'(16 * k), 200, 7));
    end
  endtask

  // write combining on every port: streams of unaligned stores with every channel ready, same-line dependencies
  // between two groups, then probes with 0 to 12 entries held by lines that wait for a stopped channel 7
  task automatic test_combine();
    set_banks(bank_setting(READY_ALWAYS, 100, 0, 1, 8));
    drain(4000);

    u_scoreboard.complete_limit = COMPLETE_CYCLES;
    fork
      stream_rounds(0);
      stream_rounds(1);
      stream_rounds(2);
      stream_rounds(3);
    join
    u_scoreboard.complete_limit = 0;

    fork
      churn(0);
      churn(1);
      churn(2);
      churn(3);
    join

    // two lines of port 0 fill the queue of channel 7, so that every later one holds its entry
    bank_cfg[7] = bank_setting(READY_RANDOM, 0, 0, 1, 8);
    push_store(0, store_of(1, held_offset(13), 8, 190));
    push_store(0, store_of(1, held_offset(14), 8, 190));
    repeat (100) @(posedge core_clk);
    fork
      held_sweep(0);
      held_sweep(1);
      held_sweep(2);
      held_sweep(3);
    join
    bank_cfg[7] = bank_setting(READY_ALWAYS, 100, 0, 1, 8);
    drain(4000);
    $display("complete lines: %0d timed, worst %0d core cycles from the completing flit", u_scoreboard.complete_checked,
             u_scoreboard.complete_worst);

    // crowded buffers, the probe line in entry 11, in entry 13, and in entry 7 with seven older lines open
    crowd_round(11);
    crowd_round(13);
    fork
      crowd_dense(0);
      crowd_dense(1);
      crowd_dense(2);
      crowd_dense(3);
    join
    drain(4000);
    check_probe(1, 7, "older lines open");
  endtask

  task automatic crowd_round(int held);
    bank_cfg[7] = bank_setting(READY_RANDOM, 0, 0, 1, 8);
    push_store(0, store_of(1, crowd_base(held) + 40'(512 * 14) + 40'(64 * 7), 8, 190));
    push_store(0, store_of(1, crowd_base(held) + 40'(512 * 15) + 40'(64 * 7), 8, 190));
    repeat (100) @(posedge core_clk);
    fork
      crowd(0, held);
      crowd(1, held);
      crowd(2, held);
      crowd(3, held);
    join
    bank_cfg[7] = bank_setting(READY_ALWAYS, 100, 0, 1, 8);
    drain(4000);
    check_probe(0, held, "older lines held");
  endtask

  function automatic bit [39:0] crowd_base(int held);
    return 40'h0500_0000 + 40'(held) * 40'h1_0000;
  endfunction

  function automatic bit [39:0] crowd_line(int port, int held);
    return crowd_base(held) + 40'(512 * 13) + 40'(64 * port);
  endfunction

  function automatic bit [39:0] dense_line();
    return crowd_base(7) + 40'(64 * 7);
  endfunction

  // Back-to-back short pieces to lines of the stopped channel 7 hold the entries below the probe line. Room pressure
  // then closes one open line write a cycle from the oldest, so the probe line stays open for its second piece, which
  // completes it, and its third piece must start a new line write.
  task automatic crowd(int port, int held);
    bit [39:0] line;
    line = crowd_line(port, held);
    u_scoreboard.count_line(line_key(port, line));
    for (int k = 0; k < held; k++) begin
      push_store(port, store_of(1, crowd_base(held) + 40'(512 * k) + 40'(64 * 7), 8, 192));
    end
    push_store(port, store_of(1, line, 32, 192));
    push_store(port, store_of(1, line + 40'(32), 32, 192));
    push_store(port, store_of(1, line + 40'(8), 8, 192));
    wait_links_idle(2000);
    repeat (60) @(posedge core_clk);
  endtask

  // Six stores of two half lines each open twelve lines in about 14 core cycles, the probe line 8th of them, so that
  // no line reaches its idle close before the room pressure begins. Two more pieces to the twelfth line hold the
  // probe's second piece back until the pressure has begun, and it must still merge, since the seven older lines
  // are closed first.
  task automatic crowd_dense(int port);
    bit [39:0] base;
    bit [39:0] line;
    base = crowd_base(7);
    line = dense_line();
    u_scoreboard.count_line(line_key(port, line));
    for (int k = 0; k < 6; k++) begin
      push_store(port, store_of(1, base + 40'(128 * k + 32), 64, 192));
    end
    push_store(port, store_of(1, base + 40'(64 * 11 + 8), 8, 192));
    push_store(port, store_of(1, base + 40'(64 * 11 + 16), 8, 192));
    push_store(port, store_of(1, line + 40'(32), 32, 192));
    push_store(port, store_of(1, line + 40'(8), 8, 192));
    wait_links_idle(2000);
    repeat (60) @(posedge core_clk);
  endtask

  // a complete first line write shows that the second piece merged
  task automatic check_probe(bit dense, int older, string what);
    int reached;
    bit [35:0] key;
    reached = 0;
    for (int port = 0; port < 4; port++) begin
      key = line_key(port, dense ? dense_line() : crowd_line(port, older));
      if (u_scoreboard.counted_first[key] == '1) begin
        reached++;
      end else begin
        fail($sformatf("port %0d line 0x%09h left with enables %016h: closed for room before %0d %s", port,
                       key[33:0], u_scoreboard.counted_first[key], older, what));
      end
      expect_writes(key, 2, "a line completed under room pressure, then one more piece");
    end
    $display("probe line behind %0d %s: completed by a merge on %0d of 4 ports", older, what, reached);
  endtask

  function automatic bit [35:0] line_key(int port, bit [39:0] offset);
    return {2'(port), private_base(port) + 34'(offset[39:6])};
  endfunction

  function automatic bit [39:0] held_offset(int index);
    return 40'h0300_0000 + 40'(512 * index) + 40'(64 * 7);
  endfunction

  // sends the stores back to back and waits until every line has reached its bank
  task automatic send_and_wait(int port, store_t stores [$], bit [35:0] keys [$]);
    longint start;
    longint limit;
    bit waiting;
    foreach (keys[k]) begin
      u_scoreboard.count_line(keys[k]);
    end
    foreach (stores[k]) begin
      push_store(port, stores[k]);
    end
    start = u_scoreboard.cycle;
    limit = 400 + 4 * stores.size();
    waiting = 1;
    while (waiting && u_scoreboard.cycle - start < limit) begin
      @(posedge core_clk);
      #0.1;
      waiting = link_status(port, LINK_IDLE) == 0;
      foreach (keys[k]) begin
        if (u_scoreboard.pending.exists(keys[k])) begin
          waiting = 1;
        end
      end
    end
    // a port that holds its lines this long is stuck, and the rest of the run would only wait for the watchdog
    if (waiting) begin
      fail($sformatf("port %0d: probe lines not written within %0d core cycles", port, limit));
      u_scoreboard.report_outstanding();
      report();
    end
  endtask

  task automatic expect_writes(bit [35:0] key, int writes, string what);
    if (u_scoreboard.counted_writes[key] != writes) begin
      fail($sformatf("port %0d line 0x%09h took %0d line writes, expected %0d (%s)", key[35:34], key[33:0],
                     u_scoreboard.counted_writes[key], writes, what));
    end
  endtask

  // each store ends in the line where the next one starts, so most lines are completed by two pieces a cycle apart.
  // The ports start two channels apart, so that no two of them offer a line to one channel at once.
  task automatic stream_rounds(int port);
    store_t stores [$];
    bit [35:0] keys [$];
    bit [39:0] start;
    for (int round = 0; round < 4; round++) begin
      stores.delete();
      keys.delete();
      start = 40'h0200_0000 + 40'(512 * round) + 40'(128 * port) + 40'(8 + 16 * round);
      for (int k = 0; k < 6; k++) begin
        stores.push_back(store_of(1, start + 40'(64 * k), 64, 176 + port));
      end
      for (int k = 0; k <= 6; k++) begin
        keys.push_back(line_key(port, start + 40'(64 * k)));
      end
      send_and_wait(port, stores, keys);
      foreach (keys[k]) begin
        expect_writes(keys[k], 1, "pieces of one group a few cycles apart");
      end
    end
  endtask

  // a short piece of one group and, a few stores later, a whole line of the other on the same line address, while
  // short pieces to other lines keep a changing set of entries held
  task automatic churn(int port);
    store_t stores [$];
    bit [35:0] keys [$];
    bit [39:0] base;
    bit [39:0] line;
    bit [63:0] state;
    bit [39:0] event_line [$];
    int event_due [$];
    int event_group [$];
    int next_line;
    int group;
    base = 40'h0400_0000;
    next_line = 0;
    state = seed_state(seed, 400 + port);
    for (int n = 0; n < CHURN_STORES || event_due.size() > 0; n++) begin
      state = next_state(state);
      if (event_due.size() > 0 && (event_due[0] <= n || n >= CHURN_STORES)) begin
        stores.push_back(store_of(1, event_line[0], 64, 196 + 2 * port + 1 - event_group[0]));
        void'(event_line.pop_front());
        void'(event_due.pop_front());
        void'(event_group.pop_front());
      end else if (state[1:0] != 0) begin
        group = int'(state[2]);
        line = base + 40'(64 * (next_line + next_line / 7));
        event_line.push_back(line);
        event_due.push_back(n + 1 + int'(state[5:3] % 6));
        event_group.push_back(group);
        stores.push_back(store_of(1, line + 40'(state[11:6] % 56), 8, 196 + 2 * port + group));
        keys.push_back(line_key(port, line));
        next_line++;
      end else begin
        line = base + 40'h4000 + 40'(64 * (state[28:24] % 28 + state[28:24] % 28 / 7));
        stores.push_back(store_of(1, line + 40'(8 * state[18:16]), 8, 196 + 2 * port));
        keys.push_back(line_key(port, line));
      end
    end
    send_and_wait(port, stores, keys);
  endtask

  // with k entries held, the next ones are taken lowest first, so each probe starts at entry k
  task automatic held_sweep(int port);
    for (int k = 0; k <= 12; k++) begin
      held_probes(port, k);
      push_store(port, store_of(1, held_offset(k), 8, 190));
    end
  endtask

  task automatic held_probes(int port, int held);
    store_t stores [$];
    bit [35:0] keys [$];
    bit [39:0] base;
    int first_half;
    int group;

    // four bytes of each 8-byte group, then the other four, then one more piece after the line is complete. The
    // half written first alternates between ports and entries, and a merge of the later half leaves it alone.
    base = 40'h0200_0000 + 40'(512 * (8 + 4 * held)) + 40'(64 * (held % 7));
    group = 180 + port;
    first_half = (held + port) % 2 == 0 ? 4 : 0;
    for (int j = 0; j < 8; j++) begin
      stores.push_back(store_of(1, base + 40'(8 * j + first_half), 4, group));
    end
    for (int j = 0; j < 8; j++) begin
      stores.push_back(store_of(1, base + 40'(8 * j + 4 - first_half), 4, group));
    end
    stores.push_back(store_of(1, base + 40'(16), 4, group));
    keys.push_back(line_key(port, base));
    send_and_wait(port, stores, keys);
    if (held + 1 <= QUIET_ENTRIES) begin
      expect_writes(keys[0], 2, "a complete line, then one more piece");
      if (u_scoreboard.counted_first[keys[0]] != '1) begin
        fail($sformatf("port %0d line 0x%09h left with enables %016h before it was complete", port, keys[0][33:0],
                       u_scoreboard.counted_first[keys[0]]));
      end
    end

    // a whole line of another group between two pieces of one group
    stores.delete();
    keys.delete();
    base = 40'h0200_0000 + 40'(512 * (9 + 4 * held)) + 40'(64 * ((held + 3) % 7));
    stores.push_back(store_of(1, base + 40'(20), 4, group));
    stores.push_back(store_of(1, base, 64, group + 4));
    stores.push_back(store_of(1, base + 40'(20), 4, group));
    keys.push_back(line_key(port, base));
    send_and_wait(port, stores, keys);
    expect_writes(keys[0], 3, "a piece never merges past a line write of another group");

    // pieces of one group on two lines and then on three, each followed by whole lines of the other group to the same
    // lines in the same and in reverse order, so that each whole line waits for one piece alone
    for (int lines = 2; lines <= 3; lines++) begin
      stores.delete();
      keys.delete();
      base = 40'h0200_0000 + 40'(512 * (11 + 4 * held)) + 40'(64 * (2 * lines - 4));
      for (int k = 0; k < lines; k++) begin
        stores.push_back(store_of(1, base + 40'(64 * k + 8), 4, group));
        keys.push_back(line_key(port, base + 40'(64 * k)));
      end
      for (int k = 0; k < lines; k++) begin
        stores.push_back(store_of(1, base + 40'(64 * (lines == 2 ? k : lines - 1 - k)), 64, group + 4));
      end
      send_and_wait(port, stores, keys);
      foreach (keys[k]) begin
        expect_writes(keys[k], 2, "a piece and then a whole line of another group");
      end
    end

    // a whole line that leaves at once frees the entry below a piece, so that a whole line of another group to the
    // piece's line takes the lower entry and waits for the higher one, which merges a piece every 6 cycles meanwhile
    stores.delete();
    keys.delete();
    base = 40'h0200_0000 + 40'(512 * (11 + 4 * held)) + 40'(64 * 5);
    keys.push_back(line_key(port, base));
    keys.push_back(line_key(port, base + 40'(64)));
    u_scoreboard.count_line(keys[0]);
    push_store(port, store_of(1, base, 64, group));
    push_store(port, store_of(1, base + 40'(64 + 8), 4, group));
    for (int n = 0; n < 12 && u_scoreboard.counted_writes[keys[0]] == 0; n++) begin
      repeat (6) @(posedge core_clk);
      push_store(port, store_of(1, base + 40'(64 + 12 + 4 * (n % 8)), 4, group));
    end
    stores.push_back(store_of(1, base + 40'(64), 64, group + 4));
    send_and_wait(port, stores, keys);
    if (held + 3 <= QUIET_ENTRIES) begin
      expect_writes(keys[1], 2, "pieces of one group a few cycles apart, then a whole line of another group");
    end

    // bytes 48 to 55 of three lines first, then a stream whose pieces complete them
    stores.delete();
    keys.delete();
    base = 40'h0200_0000 + 40'(512 * (10 + 4 * held));
    for (int k = 1; k <= 3; k++) begin
      stores.push_back(store_of(1, base + 40'(64 * k + 48), 8, group));
    end
    for (int k = 0; k <= 3; k++) begin
      stores.push_back(store_of(1, base + 40'(64 * k + 48), 64, group));
    end
    for (int k = 0; k <= 4; k++) begin
      keys.push_back(line_key(port, base + 40'(64 * k)));
    end
    send_and_wait(port, stores, keys);
    if (held + 5 <= QUIET_ENTRIES) begin
      foreach (keys[k]) begin
        expect_writes(keys[k], 1, "pieces of one group a few cycles apart");
      end
    end
  endtask

  // a target write that leaves the group disarmed or out of reach, so that its count stays exact
  task automatic racing_target(int group, bit [21:0] value, bit armed);
    longint first;
    u_scoreboard.ack_logging[group] = 1;
    first = u_scoreboard.cycle;
    set_target(group, value, armed);
    race_writes++;
    race_cycles += int'(u_scoreboard.cycle - first);
    race_busy += u_scoreboard.ack_cycles(group, first + 1, u_scoreboard.cycle);
  endtask

  task automatic racing_count(int group, bit [21:0] value);
    longint first;
    u_scoreboard.ack_logging[group] = 1;
    first = u_scoreboard.cycle;
    race_count(group, value);
    race_writes++;
    race_cycles += int'(u_scoreboard.cycle - first);
    race_busy += u_scoreboard.ack_cycles(group, first + 1, u_scoreboard.cycle);
  endtask

  // the pending entry of the counterexample needs an acknowledgment of the group in most cycles of each write
  task automatic report_races(string name);
    $display("%s: %0d counter writes, acknowledgments of their group in %0d of their %0d core cycles", name,
             race_writes, race_busy, race_cycles);
    if (race_writes == 0 || 2 * race_busy < race_cycles) begin
      fail($sformatf("bench: %s saw too few acknowledgments during its writes", name));
    end
    race_writes = 0;
    race_cycles = 0;
    race_busy = 0;
  endtask

  // one-piece line writes from port 0, each on the given channel, taken by the banks and held unacknowledged
  task automatic stage_lines(int groups [$], int channels [$]);
    int expected [8];
    realtime start;
    bit done;
    for (int c = 0; c < 8; c++) begin
      bank_cfg[c].hold = 1;
      expected[c] = bank_outstanding(c);
    end
    foreach (groups[k]) begin
      push_store(0, store_of(1, 40'h4_0000 + 40'(512 * staged_lines + 64 * channels[k]), 8, groups[k]));
      expected[channels[k]]++;
      staged_lines++;
    end
    start = $realtime;
    done = 0;
    while (!done) begin
      done = 1;
      for (int c = 0; c < 8; c++) begin
        if (bank_outstanding(c) != expected[c]) begin
          done = 0;
        end
      end
      if ($realtime - start > 2000) begin
        fail("bench: staged lines not all taken by the banks");
        break;
      end
      @(posedge core_clk);
      #0.1;
    end
  endtask

  // each permit is given after an edge, so the acknowledgment is sampled two edges later
  task automatic permit_at_edge(int channel);
    @(posedge core_clk);
    #0.1;
    bank_permit(channel, 1);
  endtask

  task automatic hold_sink(bit held);
    if (held) begin
      sink_cfg = '{mode: 2'(READY_RANDOM), percent: 7'd0, stall_max: 8'd0};
    end else begin
      sink_cfg = '{mode: 2'(READY_ALWAYS), percent: 7'd100, stall_max: 8'd0};
    end
    repeat (2) @(posedge core_clk);
    #0.1;
  endtask

  task automatic expect_notified(int groups [$], int cycles, string when);
    bit done;
    for (int n = 0; n <= cycles; n++) begin
      done = 1;
      foreach (groups[k]) begin
        if (u_scoreboard.armed[groups[k]] || u_scoreboard.notify_due[groups[k]] != 0) begin
          done = 0;
        end
      end
      if (done) begin
        return;
      end
      @(posedge core_clk);
      #0.1;
    end
    foreach (groups[k]) begin
      if (u_scoreboard.armed[groups[k]] || u_scoreboard.notify_due[groups[k]] != 0) begin
        fail($sformatf("group %0d not notified within %0d core cycles %s", groups[k], cycles, when));
      end
    end
  endtask

  task automatic wait_notification(int limit, output int cycles);
    longint first;
    first = u_scoreboard.cycle;
    while (!ntf_valid && u_scoreboard.cycle - first < longint'(limit)) begin
      @(posedge core_clk);
      #0.1;
    end
    cycles = int'(u_scoreboard.cycle - first);
  endtask

  // CMPL-2: with ntf_ready low, groups of bank 0 reach their targets in consecutive core cycles
  task automatic notify_in_a_row();
    int groups [$];
    int channels [$];

    groups = '{8, 16, 24, 32, 40, 40, 1, 48, 56};
    channels = '{0, 1, 0, 1, 3, 3, 2, 0, 1};
    stage_lines(groups, channels);

    // two groups, with ntf_valid free
    arm(8, u_scoreboard.count[8] + 22'd1);
    arm(16, u_scoreboard.count[16] + 22'd1);
    hold_sink(1);
    permit_at_edge(0);
    permit_at_edge(1);
    repeat (30) @(posedge core_clk);
    hold_sink(0);
    expect_notified('{8, 16}, 100, "after ntf_ready rose");

    // three more behind a notification of bank 1 that waits at ntf_valid, and a fourth increment in between
    arm(1, u_scoreboard.count[1] + 22'd1);
    arm(24, u_scoreboard.count[24] + 22'd1);
    arm(32, u_scoreboard.count[32] + 22'd1);
    arm(40, u_scoreboard.count[40] + 22'd2);
    hold_sink(1);
    permit_at_edge(2);
    repeat (20) @(posedge core_clk);
    if (!ntf_valid) begin
      fail("group 1 not offered within 20 core cycles");
    end
    permit_at_edge(0);
    permit_at_edge(1);
    permit_at_edge(3);
    permit_at_edge(3);

    // only group writes wait for the sink
    read_target(8);
    check_segment(0, 1);
    hold_sink(0);
    expect_notified('{1, 24, 32, 40}, 100, "after ntf_ready rose");

    // two groups of one bank in the same cycle
    arm(48, u_scoreboard.count[48] + 22'd1);
    arm(56, u_scoreboard.count[56] + 22'd1);
    hold_sink(1);
    @(posedge core_clk);
    #0.1;
    bank_permit(0, 1);
    bank_permit(1, 1);
    repeat (30) @(posedge core_clk);
    hold_sink(0);
    expect_notified('{48, 56}, 100, "after ntf_ready rose");
  endtask

  // CMPL-2: an increment that notifies and a count or target write that notifies, in consecutive core cycles with
  // ntf_ready low. The sweep is centred on the offset at which both would reach the counters in one cycle.
  task automatic notify_behind_write();
    int groups [$];
    int channels [$];
    int increment_latency;
    int write_latency;
    int offset;

    for (int k = 0; k < 11; k++) begin
      groups.push_back(64);
      channels.push_back(4);
    end
    stage_lines(groups, channels);

    // latencies to ntf_valid with nothing in the way
    arm(64, u_scoreboard.count[64] + 22'd1);
    permit_at_edge(4);
    wait_notification(100, increment_latency);
    expect_notified('{64}, 100, "of its acknowledgment");
    arm(72, u_scoreboard.count[72] + 22'd1);
    @(posedge core_clk);
    #0.1;
    fork
      set_count(72, u_scoreboard.count[72] + 22'd1);
      wait_notification(200, write_latency);
    join
    expect_notified('{72}, 100, "of its count write");
    $display("to ntf_valid: %0d core cycles from a permitted acknowledgment, %0d from the start of a count write",
             increment_latency, write_latency);

    for (int kind = 0; kind < 2; kind++) begin
      for (int j = -2; j <= 2; j++) begin
        offset = write_latency - increment_latency + j;
        arm(64, u_scoreboard.count[64] + 22'd1);
        if (kind == 0) begin
          arm(72, u_scoreboard.count[72] + 22'd1);
        end
        hold_sink(1);
        fork
          begin
            repeat ((offset < 0 ? -offset : 0) + 1) @(posedge core_clk);
            #0.1;
            if (kind == 0) begin
              set_count(72, u_scoreboard.count[72] + 22'd1);
            end else begin
              arm(72, u_scoreboard.count[72]);
            end
          end
          begin
            repeat ((offset > 0 ? offset : 0) + 1) @(posedge core_clk);
            #0.1;
            bank_permit(4, 1);
          end
          begin
            repeat (40) @(posedge core_clk);
            #0.1;
            sink_cfg = '{mode: 2'(READY_ALWAYS), percent: 7'd100, stall_max: 8'd0};
          end
        join
        expect_notified('{64, 72}, 100, "after ntf_ready rose");
      end
    end
  endtask

  // a channel with 32 lines unacknowledged offers no further line until an acknowledgment
  task automatic full_channel();
    realtime start;
    bank_cfg[6].hold = 1;
    for (int k = 0; k < 40; k++) begin
      push_store(0, store_of(1, 40'h8_0000 + 40'(512 * k + 64 * 6), 8, 66));
    end
    start = $realtime;
    while (bank_outstanding(6) < 32 && $realtime - start < 2000) begin
      #5;
    end
    repeat (100) @(posedge core_clk);
    if (bank_outstanding(6) != 32) begin
      fail($sformatf("channel 6 holds %0d lines unacknowledged, expected 32", bank_outstanding(6)));
    end
    bank_cfg[6].hold = 0;
    drain(2000);
  endtask

  // increments meeting in the counters, target writes, latency, wrap
  task automatic test_counters();
    int rate;
    int group;
    realtime start;

    set_banks(bank_setting(READY_ALWAYS, 100, 0, 1, 3));
    for (int p = 0; p < 4; p++) begin
      traffic[p] = profile(PROFILE_SCATTER, 1, 32'h10_0000, 8, 8, 100, 1, 1);
      traffic[p].junk = 0;
    end
    #200;
    fork
      measure("four ports, 8-byte stores, one group", 1200, rate);
      begin
        #100;
        arm(100, 22'(u_scoreboard.created[100] + 800));
        read_count(100);
        #100;
        read_count(100);
        #200;
        read_count(100);
        while (u_scoreboard.armed[100] || u_scoreboard.notify_due[100] != 0) begin
          #5;
        end
        arm(100, 22'(u_scoreboard.created[100] + 500));
      end
    join

    // CMPL-1: each target write holds a (group, sum) of group 100 behind it, and the next acknowledgment of the group
    // arrives as that entry issues
    while (u_scoreboard.armed[100] || u_scoreboard.notify_due[100] != 0) begin
      #5;
    end
    for (int k = 0; k < 9; k++) begin
      racing_target(100, k[0] ? 22'h3f_ffff : 22'(k), k[0]);
    end
    stop_traffic();
    drain(4000);
    report_races("CMPL-1, target writes of group 100");
    repeat (32) @(posedge core_clk);
    read_count(100);

    // groups 5 and 13 share a bank
    for (int p = 0; p < 4; p++) begin
      traffic[p] = profile(PROFILE_SEQUENTIAL, 1, 32'h40000, 4096, 64, p < 2 ? 5 : 13, 1, 1);
      traffic[p].junk = 0;
    end
    #300;
    fork
      measure("groups 5 and 13", 1200, rate);
      begin
        #200;
        arm(5, 22'(u_scoreboard.created[5] + 300));
        arm(13, 22'(u_scoreboard.created[13] + 300));
      end
    join

    // CMPL-1 with both groups of the bank pending: count writes of group 5 across the wrap race its
    // acknowledgments, and target writes of group 13 leave its count exact
    while (u_scoreboard.armed[5] || u_scoreboard.armed[13] || u_scoreboard.notify_due[5] != 0 ||
           u_scoreboard.notify_due[13] != 0) begin
      #5;
    end
    for (int k = 0; k < 4; k++) begin
      racing_count(5, 22'h3f_ff00 + 22'(64 * k));
      racing_target(13, k[0] ? 22'h3f_ffff : 22'(k), k[0]);
    end
    stop_traffic();
    drain(4000);
    report_races("CMPL-1, writes of groups 5 and 13");
    repeat (32) @(posedge core_clk);
    resolve_count(5);
    read_count(13);

    // acknowledgment to notification without contention
    for (int k = 0; k < 16; k++) begin
      group = 120 + k;
      set_banks(bank_setting(READY_ALWAYS, 100, 0, 1 + 5 * (k % 4), 1 + 5 * (k % 4)));
      arm(group, u_scoreboard.count[group] + 22'd1);
      push_store(k % 4, store_of(1, 40'h9000 + 40'(64 * k), 8, group));
      start = $realtime;
      while (u_scoreboard.armed[group] || u_scoreboard.notify_due[group] != 0) begin
        if ($realtime - start > 500) begin
          fail($sformatf("group %0d not notified", group));
          break;
        end
        #2;
      end
      #20;
    end
    if (u_scoreboard.latency_checked < 12) begin
      fail($sformatf("notification latency measured only %0d times", u_scoreboard.latency_checked));
    end

    // count writes, a target of zero, and the count wrapping
    set_count(60, 22'd10);
    arm(60, 22'd10);
    arm(61, 22'd0);
    set_count(62, 22'h3f_fffe);
    for (int k = 0; k < 3; k++) begin
      push_store(k, store_of(1, 40'hb000 + 40'(64 * k), 8, 62));
    end

    // eight groups reached together
    for (int k = 0; k < 8; k++) begin
      arm(130 + k, u_scoreboard.count[130 + k] + 22'd1);
    end
    for (int k = 0; k < 8; k++) begin
      push_store(k % 4, store_of(1, 40'hc000 + 40'(64 * k), 8, 130 + k));
    end
    drain(4000);
    read_count(62);

    // count writes that notify, and a disarmed group that passes its target
    arm(58, 22'd20);
    set_count(58, 22'd19);
    set_count(58, 22'd25);
    read_target(58);
    arm(59, 22'd3);
    set_target(59, 22'd3, 0);
    set_count(59, 22'd10);
    push_store(0, store_of(1, 40'hd000, 8, 59));
    drain(2000);

    set_banks(bank_setting(READY_ALWAYS, 100, 0, 1, 1));
    notify_in_a_row();
    notify_behind_write();
    set_banks(bank_setting(READY_ALWAYS, 100, 0, 1, 3));
    full_channel();
  endtask

  // CMPL-2: with ntf_ready low, five groups of one bank reach their targets one after another. One notification
  // waits at ntf_valid, three fill the bank's queue and the last waits for room. Each bank in turn.
  task automatic test_notify_queue();
    int groups [$];
    int channels [$];
    longint taken;

    set_banks(bank_setting(READY_ALWAYS, 100, 0, 1, 1));
    for (int bank = 0; bank < 8; bank++) begin
      groups.delete();
      channels.delete();
      for (int k = 1; k <= 5; k++) begin
        groups.push_back(bank + 8 * k);
        channels.push_back((bank + 3 * k) % 8);
      end
      stage_lines(groups, channels);
      foreach (groups[k]) begin
        arm(groups[k], u_scoreboard.count[groups[k]] + 22'd1);
      end

      hold_sink(1);
      taken = u_scoreboard.notifications;
      foreach (channels[k]) begin
        permit_at_edge(channels[k]);
        repeat (k % 3) @(posedge core_clk);
      end
      repeat (30) @(posedge core_clk);
      #0.1;
      foreach (groups[k]) begin
        if (u_scoreboard.armed[groups[k]] || u_scoreboard.notify_due[groups[k]] != 1) begin
          fail($sformatf("bench: group %0d of bank %0d is not waiting for its notification with ntf_ready low",
                         groups[k], bank));
        end
      end

      // each of the five exactly once, checked by the scoreboard as it is offered
      hold_sink(0);
      expect_notified(groups, 100, $sformatf("after ntf_ready rose with bank %0d's queue full", bank));
      repeat (20) @(posedge core_clk);
      #0.1;
      if (u_scoreboard.notifications - taken != 5 || ntf_valid) begin
        fail($sformatf("bank %0d: %0d notifications taken for 5 groups, ntf_valid %0d after they were all taken", bank,
                       u_scoreboard.notifications - taken, ntf_valid));
      end
    end
  endtask

  // tails and first flits after the clock gates have closed
  task automatic test_gating();
    longint writes;
    longint flits;
    longint taken_cycle;
    longint delay;
    realtime start;

    set_banks(bank_setting(READY_ALWAYS, 100, 0, 4, 4));

    // an unaligned store ending mid-line before an idle phase
    arm(20, 3);
    repeat (400) @(posedge core_clk);
    writes = u_scoreboard.line_writes;
    flits = link_status(0, LINK_ACCEPTED);
    push_store(0, store_of(1, 40'h20, 100, 20));
    while (link_status(0, LINK_ACCEPTED) != flits + 3) begin
      @(negedge lnk_clk_full[0]);
      #0.01;
    end
    taken_cycle = u_scoreboard.cycle;
    start = $realtime;
    while (u_scoreboard.line_writes < writes + 3) begin
      if ($realtime - start > 200) begin
        break;
      end
      @(posedge core_clk);
      #0.1;
    end
    delay = u_scoreboard.cycle - taken_cycle;
    $display("last line of the tail store written %0d core cycles after its last flit", delay);
    if (u_scoreboard.line_writes != writes + 3 || delay > 42) begin
      fail($sformatf("%0d of 3 line writes within 40 core cycles of the last flit",
                     u_scoreboard.line_writes - writes));
    end
    while (u_scoreboard.notify_due[20] != 0 || u_scoreboard.armed[20]) begin
      if ($realtime - start > 200) begin
        break;
      end
      @(posedge core_clk);
      #0.1;
    end
    delay = u_scoreboard.cycle - taken_cycle;
    if (u_scoreboard.notify_due[20] != 0 || u_scoreboard.armed[20] || delay > 60) begin
      fail($sformatf("group 20 not notified within 60 core cycles of the last flit (%0d)", delay));
    end

    // a head flit in the first cycle after idle, then all 64 credits back
    for (int p = 0; p < 4; p++) begin
      repeat (400) @(posedge core_clk);
      if (link_status(p, LINK_CREDITS) != 64) begin
        fail($sformatf("port %0d holds %0d credits when idle", p, link_status(p, LINK_CREDITS)));
      end
      push_store(p, store_of(1, 40'h10000 + 40'(p * 4096), 4032, 21 + p));
      drain(2000);
      if (link_status(p, LINK_CREDITS) != 64) begin
        fail($sformatf("port %0d got %0d of 64 credits back", p, link_status(p, LINK_CREDITS)));
      end
    end

    rate_request[1] = 1;
    wait_rate(1, 1000);
    repeat (400) @(posedge core_clk);
    push_store(1, store_of(1, 40'h20000, 4032, 25));
    drain(2000);
    rate_request[1] = 0;
    wait_rate(1, 1000);

    repeat (400) @(posedge core_clk);
    for (int p = 0; p < 4; p++) begin
      push_store(p, store_of(1, 40'h30000 + 40'(p * 4096) + 40'(p * 3), 4032, 26));
    end
    drain(2000);
  endtask

  // scattered stores on all ports at full rate
  task automatic test_scattered();
    int groups [$];
    int rate;

    set_banks(bank_setting(READY_ALWAYS, 100, 0, 1, 16));
    for (int p = 0; p < 4; p++) begin
      traffic[p] = profile(PROFILE_SCATTER, 1, 32'h40_0000, 128, 1, 140 + p, 8, 4);
      traffic[p].junk = 0;
    end
    group_range(groups, 140, 32, 1);
    start_arming(groups, 300);
    #400;
    measure("unaligned 128-byte stores", 1600, rate);
    figure_rate = rate;
    for (int p = 0; p < 4; p++) begin
      traffic[p] = profile(PROFILE_SCATTER, 1, 32'h40_0000, 8, 8, 140 + p, 8, 4);
      traffic[p].junk = 0;
    end
    #300;
    measure("8-byte stores", 1600, rate);
    if (rate < figure_rate) begin
      figure_rate = rate;
    end
  endtask

  // random back-pressure and long stalls on every channel and on notifications
  task automatic test_backpressure();
    int groups [$];

    set_banks(bank_setting(READY_STALLS, 60, 120, 1, 60));
    sink_cfg = '{mode: 2'(READY_STALLS), percent: 7'd50, stall_max: 8'd100};
    traffic[0] = profile(PROFILE_RANDOM, 2, 32'h4000, 700, 1, 160, 8, 1);
    traffic[1] = profile(PROFILE_RANDOM, 2, 32'h4000, 300, 1, 160, 8, 1);
    traffic[2] = profile(PROFILE_RANDOM, 1, 32'h10000, 700, 1, 160, 8, 1);
    traffic[3] = profile(PROFILE_SCATTER, 1, 32'h10000, 8, 1, 160, 8, 1);
    group_range(groups, 160, 8, 1);
    start_arming(groups, 150);
    #1500;
    bank_cfg[seed % 8] = bank_setting(READY_RANDOM, 10, 0, 40, 80);
    bank_cfg[(seed + 3) % 8] = bank_setting(READY_STALLS, 30, 250, 1, 4);
    #1500;
  endtask

  // Stores at random lines of eight segments, in random groups, for 30,000 receive cycles. The mix "lines" has four
  // ports of line-aligned 4 KB stores, "unaligned" the same stores from a random 8-byte offset in their first line
  // (65 pieces each), and "one_bank" ports 0 and 1 alone, each store a whole line or 8 bytes of one line of channel 0.
  // "scattered128" has four ports of 128-byte stores from a random byte offset 1 to 63 in their first line (three
  // pieces and three flits each), and "scattered8" four ports of 8-byte stores at random 8-byte offsets (one piece and
  // two flits each). Every mix draws about 33,000 flits a port, so that the stores outlast the lead and the window.
  localparam int SUSTAINED_CYCLES = 30000;
  localparam int SUSTAINED_LEAD = 400;
  localparam int SUSTAINED_STORES = 500;
  localparam int ONE_BANK_STORES = 16500;
  localparam int SCATTERED128_STORES = 11000;
  localparam int SCATTERED8_STORES = 16500;

  task automatic test_sustained();
    store_t stores [4][$];
    longint pieces [256];
    longint unsent [4];
    longint lines [8];
    int segment_stores [256];
    int base_line;
    bit group_seen [256];
    int groups;
    bit [39:0] lowest;
    bit [39:0] highest;
    bit [63:0] state;
    int count;
    string load;
    string figure;
    realtime first_flit;
    int rate;

    case (sustained_mix)
      "lines": begin
        load = "sustained, four ports, 4 KB stores at random lines";
        figure = "sustained_rx_flits_per_kcycle";
      end
      "unaligned": begin
        load = "sustained, four ports, 4 KB stores from unaligned offsets";
        figure = "sustained_unaligned_rx_flits_per_kcycle";
      end
      "one_bank": begin
        load = "sustained, ports 0 and 1, 64-byte and 8-byte stores on channel 0";
        figure = "sustained_one_bank_rx_flits_per_kcycle";
      end
      "scattered128": begin
        load = "sustained, four ports, 128-byte stores from unaligned offsets at random lines";
        figure = "sustained_scattered128_rx_flits_per_kcycle";
      end
      "scattered8": begin
        load = "sustained, four ports, 8-byte stores at random offsets";
        figure = "sustained_scattered8_rx_flits_per_kcycle";
      end
      default: begin
        fail($sformatf("unknown sustained mix %s", sustained_mix));
        return;
      end
    endcase

    set_banks(bank_setting(READY_ALWAYS, 100, 0, 1, 16));
    for (int p = 0; p < 4; p++) begin
      for (int s = 0; s < 8; s++) begin
        base_line = 64 * (p + 1) + s;
        program_segment(p, s, 34'(base_line) << 22, 28'hfff_ffff, 1, 1);
      end
    end

    // The stores are drawn ahead from each adapter's profile, so that every group is armed with all its pieces
    // before the first flit and no access falls in the window. The stores of a port outlast the window.
    for (int p = 0; p < 4; p++) begin
      case (sustained_mix)
        "one_bank": traffic[p] = profile(PROFILE_LINES, 0, 32'h800_0000, 64, 64, 0, 256, 1);
        "scattered128": traffic[p] = profile(PROFILE_LINES, 0, 32'h800_0000, 128, 64, 0, 256, 1);
        "scattered8": traffic[p] = profile(PROFILE_LINES, 0, 32'h800_0000, 8, 8, 0, 256, 1);
        default: traffic[p] = profile(PROFILE_LINES, 0, 32'h800_0000, 4096, 64, 0, 256, 1);
      endcase
      traffic[p].segments = 8;
      traffic[p].enable = 0;
    end

    // the adapters see the profile through their ports a step later
    #1;
    for (int g = 0; g < 256; g++) begin
      pieces[g] = 0;
    end
    for (int p = 0; p < 4; p++) begin
      case (sustained_mix)
        "one_bank": count = p < 2 ? ONE_BANK_STORES : 0;
        "scattered128": count = SCATTERED128_STORES;
        "scattered8": count = SCATTERED8_STORES;
        default: count = SUSTAINED_STORES;
      endcase
      state = seed_state(seed, 600 + p);
      for (int k = 0; k < count; k++) begin
        stores[p].push_back(adapter_store(p));
        state = next_state(state);
        if (sustained_mix == "unaligned") begin
          stores[p][k].offset += 40'(8 * (1 + state[63:32] % 7));
        end
        if (sustained_mix == "scattered128") begin
          stores[p][k].offset += 40'(1 + state[63:32] % 63);
        end

        // segment bases have line address bits 2 to 0 at zero, so offset bits 8 to 6 at zero select channel 0
        if (sustained_mix == "one_bank") begin
          stores[p][k].offset[8:6] = 3'd0;
          if (state[0]) begin
            stores[p][k].length = 13'd8;
            stores[p][k].offset += 40'(8 * (state[63:32] % 8));
          end
        end
        pieces[stores[p][k].group] += longint'(pieces_of(stores[p][k].offset, int'(stores[p][k].length)));
      end
    end
    for (int g = 0; g < 256; g++) begin
      if (pieces[g] > 0) begin
        arm(g, 22'(pieces[g]));
      end
    end

    // what the adapters will send
    for (int p = 0; p < 4; p++) begin
      if (stores[p].size() == 0) begin
        continue;
      end
      for (int k = 0; k < 256; k++) begin
        segment_stores[k] = 0;
        group_seen[k] = 0;
      end
      groups = 0;
      lowest = '1;
      highest = 0;
      foreach (stores[p][k]) begin
        segment_stores[stores[p][k].segment]++;
        groups += group_seen[stores[p][k].group] ? 0 : 1;
        group_seen[stores[p][k].group] = 1;
        lowest = stores[p][k].offset < lowest ? stores[p][k].offset : lowest;
        highest = stores[p][k].offset > highest ? stores[p][k].offset : highest;
      end
      $display("port %0d: %0d stores, by segment %0d %0d %0d %0d %0d %0d %0d %0d, %0d groups, lines 0x%0h to 0x%0h", p,
               stores[p].size(), segment_stores[0], segment_stores[1], segment_stores[2], segment_stores[3],
               segment_stores[4], segment_stores[5], segment_stores[6], segment_stores[7], groups, lowest >> 6,
               highest >> 6);
    end

    for (int p = 0; p < 4; p++) begin
      if (stores[p].size() == 0) begin
        continue;
      end
      foreach (stores[p][k]) begin
        push_store(p, stores[p][k]);
      end
      traffic[p].enable = 1;
    end

    // window from 400 receive cycles after the first flit, starting on an even picosecond
    while (link_status(0, LINK_ACCEPTED) + link_status(1, LINK_ACCEPTED) + link_status(2, LINK_ACCEPTED) +
           link_status(3, LINK_ACCEPTED) == 0) begin
      #0.1;
    end
    first_flit = $realtime;
    #(SUSTAINED_LEAD * 0.8);
    @(posedge lnk_clk_full[0]);
    #0.101;
    $display("[%0.3f ns] first flit at %0.3f ns, link phases %0.3f %0.3f %0.3f %0.3f ns", $realtime, first_flit,
             link_phase(0), link_phase(1), link_phase(2), link_phase(3));
    for (int p = 0; p < 4; p++) begin
      unsent[p] = link_status(p, LINK_NO_STORE);
    end
    for (int c = 0; c < 8; c++) begin
      lines[c] = bank_transfers(c);
    end
    measure(load, SUSTAINED_CYCLES * 0.8, rate, 1);
    $display("FIGURE %s %0d", figure, rate);
    for (int p = 0; p < 4; p++) begin
      if (traffic[p].enable && link_status(p, LINK_NO_STORE) != unsent[p]) begin
        fail($sformatf("bench: port %0d held a credit and sent nothing in %0d receive cycles of the window", p,
                       link_status(p, LINK_NO_STORE) - unsent[p]));
      end
    end

    // every line of the window on channel 0
    if (sustained_mix == "one_bank") begin
      for (int c = 0; c < 8; c++) begin
        lines[c] = bank_transfers(c) - lines[c];
      end
      $display("lines by channel in the window %0d %0d %0d %0d %0d %0d %0d %0d", lines[0], lines[1], lines[2],
               lines[3], lines[4], lines[5], lines[6], lines[7]);
      if (lines[0] == 0 || lines[0] != lines.sum()) begin
        fail("bench: the window's lines are not all on channel 0");
      end
    end
    stop_traffic();
  endtask

  // run selection
  initial begin : main
    #0.002;
    case (test_name)
      "workload", "scattered", "counters": watchdog_ns = 40000;
      "sustained": watchdog_ns = 80000;
      default: watchdog_ns = 30000;
    endcase
    start_up();
    case (test_name)
      "workload": test_workload();
      "rate_switch": test_rate_switch();
      "core_reset": test_core_reset();
      "fab_reset": test_fab_reset();
      "link_reset": test_link_reset();
      "table": test_table();
      "merge": begin
        test_merge();
        test_combine();
      end
      "counters": begin
        test_counters();
        test_notify_queue();
      end
      "notify_queue": test_notify_queue();
      "gating": test_gating();
      "scattered": test_scattered();
      "backpressure": test_backpressure();
      "sustained": test_sustained();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    final_checks();
  end

  // watchdog and error limit
  initial begin
    wait (watchdog_ns > 0);
    #(watchdog_ns);
    $display("[%0.3f ns] watchdog: run %s did not finish", $realtime, test_name);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  initial begin
    wait (u_scoreboard.errors >= 40);
    $display("BENCH FAIL: stopped after %0d errors", u_scoreboard.errors);
    $finish;
  end

endmodule
