module rsl_rotate
  import rsl_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      flush,
  input  logic                      scan_en,

  // checked beats from parse
  input  logic                      prs_valid,
  output logic                      prs_ready,
  input  logic                      prs_head,
  input  logic [LINE_ADDR_BITS-1:0] prs_line,
  input  logic [5:0]                prs_offset,
  input  logic [LENGTH_BITS-1:0]    prs_length,
  input  logic [GROUP_BITS-1:0]     prs_group,
  input  logic [FLIT_BITS-1:0]      prs_data,

  // line pieces to the write-combining buffer
  output logic                      rot_valid,
  input  logic                      rot_ready,
  output logic [LINE_ADDR_BITS-1:0] rot_line,
  output logic [GROUP_BITS-1:0]     rot_group,
  output logic [FLIT_BITS-1:0]      rot_data,
  output logic [LINE_BYTES-1:0]     rot_be,

  output logic                      busy
);

  localparam int GATE_GROUPS = 8;
  localparam int GATE_BITS = FLIT_BITS / GATE_GROUPS;

  logic                      head_take;
  logic                      beat_take;

  // store in progress
  logic [LINE_ADDR_BITS-1:0] store_line;
  logic [GROUP_BITS-1:0]     store_group;
  logic [5:0]                store_shift;
  logic [LENGTH_BITS-1:0]    store_reach;
  logic [LENGTH_BITS-1:0]    store_left;
  logic                      store_first;
  logic                      store_last;
  logic                      store_full;
  logic                      store_tail;

  logic                      s1_valid;
  logic [LINE_ADDR_BITS-1:0] s1_line;
  logic [GROUP_BITS-1:0]     s1_group;
  logic [5:0]                s1_shift;
  logic [5:0]                s1_reach;
  logic                      s1_first;
  logic                      s1_full;
  logic                      s1_tail;
  logic                      s1_carry;
  logic [FLIT_BITS-1:0]      s1_data;

  logic                      out_free;
  logic                      load_piece;
  logic                      load_tail;
  logic                      tail_pending;
  logic [LINE_ADDR_BITS-1:0] tail_line;
  logic [GROUP_BITS-1:0]     tail_group;
  logic [5:0]                tail_end;
  logic [FLIT_BITS-1:0]      residue;

  logic [FLIT_BITS-1:0]      coarse [4];
  logic [FLIT_BITS-1:0]      fine [4];
  logic [FLIT_BITS-1:0]      merged;
  logic [LINE_BYTES-1:0]     piece_be;
  logic [LINE_BYTES-1:0]     tail_be;

  logic [GATE_GROUPS-1:0]    s1_clk;
  logic [GATE_GROUPS-1:0]    out_clk;
  logic [GATE_GROUPS-1:0]    residue_clk;

  // handshakes
  assign out_free = !rot_valid || rot_ready;
  assign load_tail = tail_pending && out_free && !flush;
  assign load_piece = s1_valid && !tail_pending && out_free && !flush;
  assign prs_ready = !s1_valid || load_piece;
  assign head_take = prs_valid && prs_ready && prs_head && !flush;
  assign beat_take = prs_valid && prs_ready && !prs_head && !flush;

  // store context
  // reach is the count of line bytes from the current line to the end of the store, and left the count
  // of store bytes not yet received.
  always_ff @(posedge clk) begin
    if (head_take) begin
      store_line <= prs_line;
      store_group <= prs_group;
      store_shift <= prs_offset;
      store_reach <= prs_length + LENGTH_BITS'(prs_offset);
      store_left <= prs_length;
      store_first <= 1'b1;
    end else if (beat_take) begin
      store_line <= store_line + LINE_ADDR_BITS'(1);
      store_reach <= store_reach - LENGTH_BITS'(LINE_BYTES);
      store_left <= store_left - LENGTH_BITS'(LINE_BYTES);
      store_first <= 1'b0;
    end
  end

  assign store_last = store_left <= LENGTH_BITS'(LINE_BYTES);
  assign store_full = store_reach >= LENGTH_BITS'(LINE_BYTES);
  assign store_tail = store_last && (store_reach > LENGTH_BITS'(LINE_BYTES));

  // stage 1: rotate by whole 8-byte steps
  assign coarse[0] = prs_data;

  for (genvar level = 0; level < 3; level++) begin : g_coarse
    localparam int SHIFT = 64 << level;

    assign coarse[level+1] = store_shift[3+level] ? {coarse[level][FLIT_BITS-SHIFT-1:0], coarse[level][FLIT_BITS-1 -: SHIFT]} : coarse[level];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else if (flush) begin
      s1_valid <= 1'b0;
    end else if (prs_ready) begin
      s1_valid <= beat_take;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_take) begin
      s1_line <= store_line;
      s1_group <= store_group;
      s1_shift <= store_shift;
      s1_reach <= store_reach[5:0];
      s1_first <= store_first;
      s1_full <= store_full;
      s1_tail <= store_tail;
      s1_carry <= (store_shift != '0) && (!store_last || store_tail);
    end
  end

  for (genvar g = 0; g < GATE_GROUPS; g++) begin : g_s1
    rsl_clkgate u_gate (
      .clk         (clk),
      .enable      (beat_take),
      .test_enable (scan_en),
      .gated_clk   (s1_clk[g])
    );

    logic [GATE_BITS-1:0] bits;

    always_ff @(posedge s1_clk[g]) begin
      bits <= coarse[3][g*GATE_BITS +: GATE_BITS];
    end

    assign s1_data[g*GATE_BITS +: GATE_BITS] = bits;
  end

  // stage 2: rotate by the last bytes, join the residue
  assign fine[0] = s1_data;

  for (genvar level = 0; level < 3; level++) begin : g_fine
    localparam int SHIFT = 8 << level;

    assign fine[level+1] = s1_shift[level] ? {fine[level][FLIT_BITS-SHIFT-1:0], fine[level][FLIT_BITS-1 -: SHIFT]} : fine[level];
  end

  always_comb begin
    for (int position = 0; position < LINE_BYTES; position++) begin
      if (tail_pending || (6'(position) < s1_shift)) begin
        merged[8*position +: 8] = residue[8*position +: 8];
      end else begin
        merged[8*position +: 8] = fine[3][8*position +: 8];
      end
    end
  end

  // byte enables
  always_comb begin
    for (int position = 0; position < LINE_BYTES; position++) begin
      piece_be[position] = (!s1_first || (6'(position) >= s1_shift)) && (s1_full || (6'(position) < s1_reach));
      tail_be[position] = 6'(position) < tail_end;
    end
  end

  // piece out
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rot_valid <= 1'b0;
    end else begin
      rot_valid <= load_piece || load_tail || (rot_valid && !rot_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (load_tail) begin
      rot_line <= tail_line;
      rot_group <= tail_group;
      rot_be <= tail_be;
    end else if (load_piece) begin
      rot_line <= s1_line;
      rot_group <= s1_group;
      rot_be <= piece_be;
    end
  end

  for (genvar g = 0; g < GATE_GROUPS; g++) begin : g_out
    rsl_clkgate u_gate (
      .clk         (clk),
      .enable      (load_piece || load_tail),
      .test_enable (scan_en),
      .gated_clk   (out_clk[g])
    );

    logic [GATE_BITS-1:0] bits;

    always_ff @(posedge out_clk[g]) begin
      bits <= merged[g*GATE_BITS +: GATE_BITS];
    end

    assign rot_data[g*GATE_BITS +: GATE_BITS] = bits;
  end

  // residue
  // the tail of an unaligned store goes out as soon as the output is free after its last payload piece,
  // ahead of any later piece, so a store before an idle link still completes.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_pending <= 1'b0;
    end else if (flush || load_tail) begin
      tail_pending <= 1'b0;
    end else if (load_piece) begin
      tail_pending <= s1_tail;
    end
  end

  always_ff @(posedge clk) begin
    if (load_piece) begin
      tail_line <= s1_line + LINE_ADDR_BITS'(1);
      tail_group <= s1_group;
      tail_end <= s1_reach;
    end
  end

  for (genvar g = 0; g < GATE_GROUPS; g++) begin : g_residue
    rsl_clkgate u_gate (
      .clk         (clk),
      .enable      (load_piece && s1_carry),
      .test_enable (scan_en),
      .gated_clk   (residue_clk[g])
    );

    logic [GATE_BITS-1:0] bits;

    always_ff @(posedge residue_clk[g]) begin
      bits <= fine[3][g*GATE_BITS +: GATE_BITS];
    end

    assign residue[g*GATE_BITS +: GATE_BITS] = bits;
  end

  assign busy = s1_valid || rot_valid || tail_pending;

endmodule
