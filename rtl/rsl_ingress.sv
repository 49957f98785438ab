module rsl_ingress
  import rsl_pkg::*;
(
  // write side
  input  logic                        rx_clk,
  input  logic                        rx_gclk,
  input  logic                        rx_rst_n,
  input  logic                        cap_valid,
  input  logic                        cap_head,
  input  logic [FLIT_BITS-1:0]        cap_data,
  output logic [INGRESS_PTR_BITS-1:0] rx_read_ptr,

  // read side
  input  logic                        core_clk_free,
  input  logic                        core_gclk,
  input  logic                        core_rst_n,
  input  logic                        link_rst_core_n,
  input  logic                        scan_en,
  input  logic                        tbl_clearing,
  output logic                        rx_flush,
  output logic                        core_ready,
  output logic                        ing_idle,
  output logic                        ing_valid,
  output logic                        ing_head,
  output logic [FLIT_BITS-1:0]        ing_data,
  input  logic                        ing_ready
);

  localparam int MACROS = 8;
  localparam int MACRO_BITS = FLIT_BITS / MACROS;
  localparam int INDEX_BITS = INGRESS_PTR_BITS - 1;
  localparam int FLUSH_CYCLES = 16;

  logic [INGRESS_PTR_BITS-1:0] write_ptr;
  logic [INGRESS_PTR_BITS-1:0] write_ptr_next;
  logic [INGRESS_PTR_BITS-1:0] write_gray;
  logic [INGRESS_PTR_BITS-1:0] write_gray_core;
  logic [INGRESS_DEPTH-1:0]    head_bits;
  logic [INGRESS_PTR_BITS-1:0] read_ptr;
  logic [INGRESS_PTR_BITS-1:0] read_ptr_next;
  logic [INGRESS_PTR_BITS-1:0] read_gray;
  logic [INGRESS_PTR_BITS-1:0] read_gray_rx;
  logic                        buffer_empty;
  logic                        read_issue;
  logic                        read_valid;
  logic                        read_head;
  logic [FLIT_BITS-1:0]        read_data;
  logic                        beat_taken;
  logic                        skid_load;
  logic                        skid_valid;
  logic                        skid_head;
  logic [FLIT_BITS-1:0]        skid_data;
  logic [4:0]                  flush_count;
  logic                        ready_next;

  // write side
  assign write_ptr_next = write_ptr + 1'b1;

  always_ff @(posedge rx_gclk) begin
    if (!rx_rst_n) begin
      write_ptr <= '0;
      write_gray <= '0;
    end else if (cap_valid) begin
      write_ptr <= write_ptr_next;
      write_gray <= write_ptr_next ^ (write_ptr_next >> 1);
    end
  end

  always_ff @(posedge rx_gclk) begin
    if (cap_valid) begin
      head_bits[write_ptr[INDEX_BITS-1:0]] <= cap_head;
    end
  end

  // flit storage
  for (genvar macro = 0; macro < MACROS; macro++) begin : g_ram
    rsl_ram_64x64_2c u_ram (
      .wr_clk  (rx_gclk),
      .wr_en   (cap_valid),
      .wr_addr (write_ptr[INDEX_BITS-1:0]),
      .wr_data (cap_data[macro*MACRO_BITS +: MACRO_BITS]),
      .rd_clk  (core_gclk),
      .rd_en   (read_issue),
      .rd_addr (read_ptr[INDEX_BITS-1:0]),
      .rd_data (read_data[macro*MACRO_BITS +: MACRO_BITS])
    );
  end

  // pointer crossings
  rsl_sync2 #(
    .WIDTH (INGRESS_PTR_BITS)
  ) u_write_sync (
    .clk (core_clk_free),
    .d   (write_gray),
    .q   (write_gray_core)
  );

  rsl_sync2 #(
    .WIDTH (INGRESS_PTR_BITS)
  ) u_read_sync (
    .clk (rx_clk),
    .d   (read_gray),
    .q   (read_gray_rx)
  );

  always_comb begin
    for (int bit_index = 0; bit_index < INGRESS_PTR_BITS; bit_index++) begin
      rx_read_ptr[bit_index] = ^(read_gray_rx >> bit_index);
    end
  end

  // flush after a link reset
  always_ff @(posedge core_gclk) begin
    if (!core_rst_n) begin
      flush_count <= '0;
      rx_flush <= 1'b0;
    end else if (!link_rst_core_n) begin
      flush_count <= 5'(FLUSH_CYCLES);
      rx_flush <= 1'b1;
    end else if (flush_count != '0) begin
      flush_count <= flush_count - 1'b1;
      rx_flush <= flush_count != 5'd1;
    end
  end

  // ready flag for the receive side
  assign ready_next = !rx_flush && !tbl_clearing;

  always_ff @(posedge core_gclk) begin
    if (!core_rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= ready_next;
    end
  end

  // read side
  // a flit read from the macros has left the buffer, so its entry is freed at once
  // the macros' read registers and a skid register hold up to two beats, which keeps ing_ready out of the read
  // enable and the pointer update
  assign buffer_empty = write_gray_core == read_gray;
  assign read_issue = !buffer_empty && !rx_flush && !skid_valid;
  assign read_ptr_next = read_ptr + 1'b1;
  assign beat_taken = ing_valid && ing_ready;
  assign skid_load = read_issue && read_valid && !ing_ready;

  always_ff @(posedge core_gclk) begin
    if (!core_rst_n || rx_flush) begin
      read_ptr <= '0;
      read_gray <= '0;
      read_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (read_issue) begin
        read_ptr <= read_ptr_next;
        read_gray <= read_ptr_next ^ (read_ptr_next >> 1);
      end
      if (read_issue) begin
        read_valid <= 1'b1;
      end else if (!skid_valid && beat_taken) begin
        read_valid <= 1'b0;
      end
      if (skid_valid) begin
        skid_valid <= !beat_taken;
      end else begin
        skid_valid <= skid_load;
      end
    end
  end

  always_ff @(posedge core_gclk) begin
    if (read_issue) begin
      read_head <= head_bits[read_ptr[INDEX_BITS-1:0]];
    end
  end

  always_ff @(posedge core_gclk) begin
    if (skid_load) begin
      skid_head <= read_head;
    end
  end

  for (genvar macro = 0; macro < MACROS; macro++) begin : g_skid
    logic                  skid_clk;
    logic [MACRO_BITS-1:0] slice;

    rsl_clkgate u_gate (
      .clk         (core_gclk),
      .enable      (skid_load),
      .test_enable (scan_en),
      .gated_clk   (skid_clk)
    );

    always_ff @(posedge skid_clk) begin
      slice <= read_data[macro*MACRO_BITS +: MACRO_BITS];
    end

    assign skid_data[macro*MACRO_BITS +: MACRO_BITS] = slice;
  end

  // the older beat is in the skid register when it is full
  // a beat read before the flush began is held back, so nothing crosses to parse while rx_flush is high
  assign ing_valid = (read_valid || skid_valid) && !rx_flush;
  assign ing_head = skid_valid ? skid_head : read_head;
  assign ing_data = skid_valid ? skid_data : read_data;

  // root gate request
  assign ing_idle = buffer_empty && !read_valid && !skid_valid && !rx_flush && link_rst_core_n && (core_ready == ready_next);

endmodule
