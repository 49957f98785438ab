module rsl_parse
  import rsl_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      flush,
  input  logic                      scan_en,

  // beats from the ingress buffer
  input  logic                      ing_valid,
  input  logic                      ing_head,
  input  logic [FLIT_BITS-1:0]      ing_data,
  output logic                      ing_ready,

  // checked beats to rotate
  output logic                      prs_valid,
  input  logic                      prs_ready,
  output logic                      prs_head,
  output logic [LINE_ADDR_BITS-1:0] prs_line,
  output logic [5:0]                prs_offset,
  output logic [LENGTH_BITS-1:0]    prs_length,
  output logic [GROUP_BITS-1:0]     prs_group,
  output logic [FLIT_BITS-1:0]      prs_data,
  output logic                      drop,

  // segment table access
  input  logic                      tbl_req,
  input  logic                      tbl_write,
  input  logic [SEGMENT_BITS-1:0]   tbl_index,
  input  logic [63:0]               tbl_wdata,
  output logic                      tbl_done,
  output logic [63:0]               tbl_rdata,
  output logic                      tbl_clearing,

  output logic                      busy
);

  localparam int GATE_GROUPS = 8;
  localparam int GATE_BITS = FLIT_BITS / GATE_GROUPS;
  localparam int SUM_BITS = OFFSET_BITS + 1;
  localparam int FLIT_COUNT_BITS = LENGTH_BITS - 5;
  localparam int MAX_LENGTH = 4096;

  // segment entry fields
  localparam int ENTRY_SIZE_LSB = LINE_ADDR_BITS;
  localparam int ENTRY_WRITE = ENTRY_SIZE_LSB + SIZE_BITS;
  localparam int ENTRY_VALID = ENTRY_WRITE + 1;

  logic                       advance;
  logic                       take;
  logic                       lookup;
  logic                       lookup_q;
  logic                       table_slot;
  logic [SEGMENT_BITS-1:0]    clear_index;

  logic                       ram_enable;
  logic                       ram_write;
  logic [SEGMENT_BITS-1:0]    ram_addr;
  logic [63:0]                ram_wdata;
  logic [63:0]                ram_rdata;
  logic [63:0]                entry_hold;

  logic                       r1_valid;
  logic                       r1_head;
  logic [FLIT_BITS-1:0]       r1_data;
  logic [OFFSET_BITS-1:0]     r1_offset;
  logic [LENGTH_BITS-1:0]     r1_length;
  logic [FLIT_COUNT_BITS-1:0] r1_flits;
  logic                       r1_check_ok;
  logic [FLIT_COUNT_BITS-1:0] flits_due;
  logic                       r1_keep;

  logic                       r2_valid;
  logic                       r2_head;
  logic                       r2_check_ok;
  logic [SUM_BITS-1:0]        r2_sum;
  logic [63:0]                r2_entry;
  logic [FLIT_BITS-1:0]       r2_data;
  logic [OFFSET_BITS-1:0]     r2_offset;
  logic [SIZE_BITS-1:0]       r2_size;
  logic                       r2_pass;
  logic                       store_pass;
  logic                       r2_payload_load;

  logic [GATE_GROUPS-1:0]     r1_clk;
  logic [GATE_GROUPS-1:0]     r2_clk;
  logic [GATE_GROUPS-1:0]     r3_clk;

  // pipeline control
  // all three stages move together, which keeps the stall path from rotate to the ingress a few gates long.
  assign advance = !prs_valid || prs_ready;
  assign ing_ready = advance && !table_slot && !tbl_clearing && !flush;
  assign take = ing_valid && ing_ready;
  assign lookup = take && ing_head;

  // segment table
  assign ram_enable = tbl_clearing || table_slot || lookup;
  assign ram_write = tbl_clearing || (table_slot && tbl_write);
  assign ram_wdata = tbl_clearing ? 64'b0 : tbl_wdata;

  always_comb begin
    if (tbl_clearing) begin
      ram_addr = clear_index;
    end else if (table_slot) begin
      ram_addr = tbl_index;
    end else begin
      ram_addr = ing_data[HEAD_SEGMENT_LSB +: SEGMENT_BITS];
    end
  end

  rsl_ram_256x64 u_table (
    .clk     (clk),
    .enable  (ram_enable),
    .write   (ram_write),
    .addr    (ram_addr),
    .wr_data (ram_wdata),
    .rd_data (ram_rdata)
  );

  assign tbl_rdata = ram_rdata;

  // clearing after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tbl_clearing <= 1'b1;
      clear_index <= '0;
    end else if (tbl_clearing) begin
      clear_index <= clear_index + SEGMENT_BITS'(1);
      if (&clear_index) begin
        tbl_clearing <= 1'b0;
      end
    end
  end

  // table access
  // a request takes the cycle after it is first seen, with the ingress held off, so a lookup in the cycle
  // that the request arrives goes first and the access is never delayed further.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_slot <= 1'b0;
      tbl_done <= 1'b0;
    end else begin
      table_slot <= tbl_req && !table_slot && !tbl_done && !tbl_clearing;
      tbl_done <= table_slot;
    end
  end

  // a table read in the cycle after a lookup overwrites the macro output, so the entry is kept here for a
  // head that cannot move on at once.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_q <= 1'b0;
    end else begin
      lookup_q <= lookup;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_q) begin
      entry_hold <= ram_rdata;
    end
  end

  // stage 1: beat from the ingress
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r1_valid <= 1'b0;
      r1_head <= 1'b0;
    end else if (flush) begin
      r1_valid <= 1'b0;
    end else if (advance) begin
      r1_valid <= take;
      r1_head <= ing_head;
    end
  end

  for (genvar g = 0; g < GATE_GROUPS; g++) begin : g_r1
    rsl_clkgate u_gate (
      .clk         (clk),
      .enable      (take),
      .test_enable (scan_en),
      .gated_clk   (r1_clk[g])
    );

    logic [GATE_BITS-1:0] bits;

    always_ff @(posedge r1_clk[g]) begin
      bits <= ing_data[g*GATE_BITS +: GATE_BITS];
    end

    assign r1_data[g*GATE_BITS +: GATE_BITS] = bits;
  end

  // header decode
  assign r1_offset = r1_data[HEAD_OFFSET_LSB +: OFFSET_BITS];
  assign r1_length = r1_data[HEAD_LENGTH_LSB +: LENGTH_BITS];
  assign r1_flits = FLIT_COUNT_BITS'(r1_length[LENGTH_BITS-1:6]) + FLIT_COUNT_BITS'(|r1_length[5:0]);
  assign r1_check_ok = (r1_length != '0) && (r1_length <= LENGTH_BITS'(MAX_LENGTH)) && (r1_offset[OFFSET_BITS-1:SIZE_BITS] == '0);

  // payload flits due, strays dropped
  assign r1_keep = r1_head || (flits_due != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flits_due <= '0;
    end else if (flush) begin
      flits_due <= '0;
    end else if (advance && r1_valid) begin
      if (r1_head) begin
        flits_due <= r1_flits;
      end else if (flits_due != '0) begin
        flits_due <= flits_due - FLIT_COUNT_BITS'(1);
      end
    end
  end

  // stage 2: table entry arrives
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r2_valid <= 1'b0;
      r2_head <= 1'b0;
    end else if (flush) begin
      r2_valid <= 1'b0;
    end else if (advance) begin
      r2_valid <= r1_valid && r1_keep;
      r2_head <= r1_head;
    end
  end

  // the sum keeps its carry, so an offset near the top of the range cannot wrap into a small value.
  always_ff @(posedge clk) begin
    if (advance && r1_valid && r1_head) begin
      r2_check_ok <= r1_check_ok;
      r2_sum <= {1'b0, r1_offset} + SUM_BITS'(r1_length);
      r2_entry <= lookup_q ? ram_rdata : entry_hold;
    end
  end

  for (genvar g = 0; g < GATE_GROUPS; g++) begin : g_r2
    rsl_clkgate u_gate (
      .clk         (clk),
      .enable      (advance && r1_valid && r1_keep),
      .test_enable (scan_en),
      .gated_clk   (r2_clk[g])
    );

    logic [GATE_BITS-1:0] bits;

    always_ff @(posedge r2_clk[g]) begin
      bits <= r1_data[g*GATE_BITS +: GATE_BITS];
    end

    assign r2_data[g*GATE_BITS +: GATE_BITS] = bits;
  end

  // segment check
  assign r2_offset = r2_data[HEAD_OFFSET_LSB +: OFFSET_BITS];
  assign r2_size = r2_entry[ENTRY_SIZE_LSB +: SIZE_BITS];
  assign r2_pass = r2_check_ok && r2_entry[ENTRY_VALID] && r2_entry[ENTRY_WRITE] && (r2_sum <= SUM_BITS'(r2_size));

  // stage 3: beat to rotate
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prs_valid <= 1'b0;
      prs_head <= 1'b0;
      store_pass <= 1'b0;
      drop <= 1'b0;
    end else if (flush) begin
      prs_valid <= 1'b0;
      store_pass <= 1'b0;
      drop <= 1'b0;
    end else begin
      drop <= advance && r2_valid && r2_head && !r2_pass;
      if (advance) begin
        prs_valid <= r2_valid && (r2_head ? r2_pass : store_pass);
        prs_head <= r2_head;
        if (r2_valid && r2_head) begin
          store_pass <= r2_pass;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance && r2_valid && r2_head) begin
      prs_line <= r2_entry[LINE_ADDR_BITS-1:0] + r2_offset[OFFSET_BITS-1:6];
      prs_offset <= r2_offset[5:0];
      prs_length <= r2_data[HEAD_LENGTH_LSB +: LENGTH_BITS];
      prs_group <= r2_data[HEAD_GROUP_LSB +: GROUP_BITS];
    end
  end

  assign r2_payload_load = advance && r2_valid && !r2_head && store_pass;

  for (genvar g = 0; g < GATE_GROUPS; g++) begin : g_r3
    rsl_clkgate u_gate (
      .clk         (clk),
      .enable      (r2_payload_load),
      .test_enable (scan_en),
      .gated_clk   (r3_clk[g])
    );

    logic [GATE_BITS-1:0] bits;

    always_ff @(posedge r3_clk[g]) begin
      bits <= r2_data[g*GATE_BITS +: GATE_BITS];
    end

    assign prs_data[g*GATE_BITS +: GATE_BITS] = bits;
  end

  // a store in progress keeps the clock running, so a flush always reaches the flit count.
  assign busy = r1_valid || r2_valid || prs_valid || drop || lookup_q || (flits_due != '0) || table_slot || tbl_done || tbl_clearing;

endmodule
