module rsl_wcb
  import rsl_pkg::*;
#(
  parameter int WCB_ENTRIES = 12
) (
  input  logic                                       clk,
  input  logic                                       rst_n,
  input  logic                                       scan_en,

  // pieces from the rotator
  input  logic                                       rot_valid,
  output logic                                       rot_ready,
  input  logic [LINE_ADDR_BITS-1:0]                  rot_line,
  input  logic [GROUP_BITS-1:0]                      rot_group,
  input  logic [FLIT_BITS-1:0]                       rot_data,
  input  logic [LINE_BYTES-1:0]                      rot_be,

  // entries to the line allocator
  output logic [WCB_ENTRIES-1:0]                     entry_ready,
  output logic [WCB_ENTRIES-1:0][WCB_ENTRIES-1:0]    entry_ahead,
  output logic [WCB_ENTRIES-1:0][LINE_ADDR_BITS-1:0] entry_line,
  output logic [WCB_ENTRIES-1:0][GROUP_BITS-1:0]     entry_group,
  output logic [WCB_ENTRIES-1:0][FLIT_BITS-1:0]      entry_data,
  output logic [WCB_ENTRIES-1:0][LINE_BYTES-1:0]     entry_be,
  output logic [WCB_ENTRIES-1:0][PIECE_BITS-1:0]     entry_pieces,
  input  logic [WCB_ENTRIES-1:0]                     entry_free,
  output logic                                       short_of_room,

  output logic                                       busy
);

  localparam int BYTE_GROUPS = LINE_BYTES / 8;
  localparam int IDLE_BITS = 4;
  localparam logic [IDLE_BITS-1:0] IDLE_LAST = '1;
  localparam logic [PIECE_BITS-1:0] PIECES_LAST = '1;
  // entries kept free ahead of need: a closed entry takes about six cycles to be granted and freed, and scattered
  // stores allocate almost one entry a cycle, so waiting for a stall to close one loses rate
  localparam int ROOM_RESERVE = 3;

  // entry state
  logic [WCB_ENTRIES-1:0]                     held;
  logic [WCB_ENTRIES-1:0]                     is_open;
  logic [WCB_ENTRIES-1:0]                     youngest;
  logic [WCB_ENTRIES-1:0]                     ready_q;
  logic [WCB_ENTRIES-1:0][WCB_ENTRIES-1:0]    older;
  logic [WCB_ENTRIES-1:0][WCB_ENTRIES-1:0]    ahead;
  logic [WCB_ENTRIES-1:0]                     bank_as_piece;
  logic [WCB_ENTRIES-1:0][WCB_ENTRIES-1:0]    waits_for;
  logic [WCB_ENTRIES-1:0][IDLE_BITS-1:0]      idle;
  logic [WCB_ENTRIES-1:0][LINE_ADDR_BITS-1:0] line_q;
  logic [WCB_ENTRIES-1:0][GROUP_BITS-1:0]     group_q;
  logic [WCB_ENTRIES-1:0][FLIT_BITS-1:0]      data_q;
  logic [WCB_ENTRIES-1:0][LINE_BYTES-1:0]     be_q;
  logic [WCB_ENTRIES-1:0][PIECE_BITS-1:0]     pieces_q;

  // piece in stage 2
  logic                                       piece_valid;
  logic [LINE_ADDR_BITS-1:0]                  piece_line;
  logic [GROUP_BITS-1:0]                      piece_group;
  logic [FLIT_BITS-1:0]                       piece_data;
  logic [LINE_BYTES-1:0]                      piece_write;
  logic [LINE_BYTES-1:0]                      piece_be;
  logic [BYTE_GROUPS-1:0]                     piece_used;
  logic                                       piece_full;
  logic [WCB_ENTRIES-1:0]                     piece_match;
  logic [BYTE_GROUPS-1:0][WCB_ENTRIES-1:0]    piece_match_copy;
  logic                                       piece_fresh;
  logic [BYTE_GROUPS-1:0]                     piece_fresh_copy;
  logic [WCB_ENTRIES-1:0]                     piece_same_line;

  // stage 2 decision
  logic [WCB_ENTRIES-1:0]                     mergeable;
  logic [WCB_ENTRIES-1:0]                     merge;
  logic                                       merging;
  logic                                       needs_entry;
  logic [WCB_ENTRIES-1:0]                     free_pick;
  logic                                       any_free;
  logic [WCB_ENTRIES-1:0]                     free_after_alloc;
  logic [WCB_ENTRIES-1:0]                     free_after_idle;
  logic [WCB_ENTRIES-1:0]                     alloc;
  logic                                       allocating;
  logic                                       stall;
  logic [WCB_ENTRIES-1:0]                     written;
  logic [WCB_ENTRIES-1:0]                     releasable;
  logic [WCB_ENTRIES-1:0]                     oldest_open;
  logic [WCB_ENTRIES-1:0]                     make_room;
  logic [$clog2(WCB_ENTRIES+1)-1:0]           free_count;
  logic [WCB_ENTRIES-1:0]                     closing;
  logic [WCB_ENTRIES-1:0][LINE_BYTES-1:0]     be_merged;
  logic [WCB_ENTRIES-1:0]                     merge_completes;

  // stage 1 compare
  logic                                       take;
  logic [BYTE_GROUPS:0]                       stage_clk;
  logic [WCB_ENTRIES-1:0]                     line_hit;
  logic [WCB_ENTRIES-1:0]                     group_hit;
  logic                                       follows_piece;
  logic                                       group_as_piece;
  logic [WCB_ENTRIES-1:0]                     match_next;
  logic [WCB_ENTRIES-1:0]                     same_line_next;
  logic [BYTE_GROUPS-1:0]                     used_next;

  // byte-group clocks of the entries' data
  logic [WCB_ENTRIES-1:0][BYTE_GROUPS-1:0]    data_enable;
  logic [WCB_ENTRIES-1:0][BYTE_GROUPS-1:0]    data_clk;

  // stage 2 merge
  assign mergeable = is_open & youngest;
  assign merge = piece_fresh ? (piece_match & mergeable) : '0;
  assign merging = |merge;
  assign needs_entry = piece_valid && !merging;

  // the free entry to take next is chosen a cycle ahead, for either outcome of this cycle
  function automatic logic [WCB_ENTRIES-1:0] lowest(logic [WCB_ENTRIES-1:0] candidates);
    logic [WCB_ENTRIES-1:0] pick;
    pick = '0;
    for (int i = WCB_ENTRIES - 1; i >= 0; i--) begin
      if (candidates[i]) begin
        pick = '0;
        pick[i] = 1'b1;
      end
    end
    return pick;
  endfunction

  assign free_after_alloc = lowest((~held & ~free_pick) | entry_free);
  assign free_after_idle = lowest(~held | entry_free);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_pick <= WCB_ENTRIES'(1);
      any_free <= 1'b1;
    end else if (allocating) begin
      free_pick <= free_after_alloc;
      any_free <= |free_after_alloc;
    end else begin
      free_pick <= free_after_idle;
      any_free <= |free_after_idle;
    end
  end

  assign alloc = needs_entry ? free_pick : '0;
  assign allocating = needs_entry && any_free;
  assign stall = needs_entry && !any_free;
  assign written = merge | alloc;
  assign rot_ready = !stall;

  // with no free entry and nothing on its way out, close the oldest open entry
  always_comb begin
    for (int i = 0; i < WCB_ENTRIES; i++) begin
      oldest_open[i] = is_open[i];
      for (int j = 0; j < WCB_ENTRIES; j++) begin
        if (is_open[j] && older[j][i]) begin
          oldest_open[i] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < WCB_ENTRIES; i++) begin
      releasable[i] = held[i] && !is_open[i] && !(|waits_for[i]);
    end
  end

  // keep a reserve of free entries by closing the oldest open entry early, one a cycle
  always_comb begin
    free_count = '0;
    for (int i = 0; i < WCB_ENTRIES; i++) begin
      free_count = free_count + {{($clog2(WCB_ENTRIES+1)-1){1'b0}}, !held[i]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      short_of_room <= 1'b0;
    end else begin
      short_of_room <= free_count < ($clog2(WCB_ENTRIES+1))'(ROOM_RESERVE);
    end
  end

  always_comb begin
    make_room = '0;
    if (stall && !(|releasable)) begin
      make_room = oldest_open;
    end else if (short_of_room) begin
      make_room = oldest_open & ~merge;
    end
  end

  // closing rules, worked out for a merge before the merge is known
  always_comb begin
    for (int i = 0; i < WCB_ENTRIES; i++) begin
      be_merged[i] = be_q[i] | piece_be;
      merge_completes[i] = (&be_merged[i]) || (pieces_q[i] == PIECES_LAST - PIECE_BITS'(1));
      closing[i] = (merge[i] && merge_completes[i])
                || (is_open[i] && !merge[i] && idle[i] == IDLE_LAST)
                || make_room[i];
    end
  end

  // compare with the entries and the piece in stage 2
  always_comb begin
    for (int i = 0; i < WCB_ENTRIES; i++) begin
      line_hit[i] = held[i] && (line_q[i] == rot_line);
      group_hit[i] = group_q[i] == rot_group;
    end
  end

  assign follows_piece = piece_valid && (piece_line == rot_line);
  assign group_as_piece = piece_group == rot_group;

  // the piece in stage 2 may take the free entry for this line, so that entry is matched as well.
  // stage 2 keeps the match only while it is still the open youngest entry of its line.
  always_comb begin
    match_next = line_hit & youngest & group_hit;
    same_line_next = line_hit;
    if (follows_piece) begin
      same_line_next = line_hit | free_pick;
      if (group_as_piece) begin
        match_next = match_next | free_pick;
      end
    end
    if (!rot_valid) begin
      match_next = '0;
    end
  end

  always_comb begin
    for (int g = 0; g < BYTE_GROUPS; g++) begin
      used_next[g] = |rot_be[8*g +: 8];
    end
  end

  // the match loads every cycle and counts only when its piece was taken, which keeps rot_ready off its enable
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      piece_valid <= 1'b0;
      piece_fresh <= 1'b0;
      piece_fresh_copy <= '0;
      piece_match <= '0;
      piece_match_copy <= '0;
    end else begin
      piece_valid <= rot_ready ? rot_valid : piece_valid;
      piece_fresh <= rot_ready;
      piece_fresh_copy <= {BYTE_GROUPS{rot_ready}};
      piece_match <= match_next;
      piece_match_copy <= {BYTE_GROUPS{match_next}};
    end
  end

  // the piece itself is clocked only when one is taken
  assign take = rot_valid && rot_ready;

  for (genvar g = 0; g <= BYTE_GROUPS; g++) begin : g_stage_gate
    rsl_clkgate u_gate (
      .clk         (clk),
      .enable      (take),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[g])
    );
  end

  for (genvar g = 0; g < BYTE_GROUPS; g++) begin : g_stage_data
    logic [63:0] word;
    logic [7:0]  write;

    always_ff @(posedge stage_clk[g]) begin
      word <= rot_data[64*g +: 64];
      write <= rot_be[8*g +: 8];
    end

    assign piece_data[64*g +: 64] = word;
    assign piece_write[8*g +: 8] = write;
  end

  always_ff @(posedge stage_clk[BYTE_GROUPS]) begin
    piece_line <= rot_line;
    piece_group <= rot_group;
    piece_be <= rot_be;
    piece_used <= used_next;
    piece_full <= &rot_be;
    piece_same_line <= same_line_next;
  end

  // entries of the same bank are queued by age
  always_comb begin
    for (int i = 0; i < WCB_ENTRIES; i++) begin
      bank_as_piece[i] = line_q[i][2:0] == piece_line[2:0];
    end
  end

  // entry state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= '0;
      is_open <= '0;
      youngest <= '0;
      waits_for <= '0;
      older <= '0;
      ahead <= '0;
      idle <= '0;
      ready_q <= '0;
    end else begin
      for (int i = 0; i < WCB_ENTRIES; i++) begin
        if (alloc[i]) begin
          held[i] <= 1'b1;
          is_open[i] <= !piece_full;
          youngest[i] <= 1'b1;
          waits_for[i] <= piece_same_line & held & ~entry_free;
          older[i] <= '0;
          ahead[i] <= '0;
        end else begin
          if (entry_free[i]) begin
            held[i] <= 1'b0;
            youngest[i] <= 1'b0;
          end
          if (closing[i]) begin
            is_open[i] <= 1'b0;
          end
          if (allocating && piece_same_line[i]) begin
            youngest[i] <= 1'b0;
          end
          for (int j = 0; j < WCB_ENTRIES; j++) begin
            if (entry_free[j]) begin
              waits_for[i][j] <= 1'b0;
            end
            if (alloc[j]) begin
              older[i][j] <= 1'b1;
              ahead[i][j] <= bank_as_piece[i];
            end
          end
        end
        // readiness reaches the allocator a cycle late, which keeps its selection within a cycle
        ready_q[i] <= releasable[i] && !entry_free[i];
        if (written[i]) begin
          idle[i] <= '0;
        end else if (is_open[i]) begin
          idle[i] <= idle[i] + IDLE_BITS'(1);
        end
      end
    end
  end

  // entry data behind one gate per 64-bit group
  always_comb begin
    for (int i = 0; i < WCB_ENTRIES; i++) begin
      for (int g = 0; g < BYTE_GROUPS; g++) begin
        data_enable[i][g] = piece_used[g] && ((piece_fresh_copy[g] && piece_match_copy[g][i] && mergeable[i]) || alloc[i]);
      end
    end
  end

  // line, group, enables and piece count behind gates of their own
  for (genvar i = 0; i < WCB_ENTRIES; i++) begin : g_entry
    logic                      tag_clk;
    logic                      mark_clk;
    logic [LINE_ADDR_BITS-1:0] line;
    logic [GROUP_BITS-1:0]     group;
    logic [LINE_BYTES-1:0]     be;
    logic [PIECE_BITS-1:0]     pieces;

    rsl_clkgate u_tag_gate (
      .clk         (clk),
      .enable      (alloc[i]),
      .test_enable (scan_en),
      .gated_clk   (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      line <= piece_line;
      group <= piece_group;
    end

    // a freed entry starts from no bytes and no pieces, so allocation and merge load alike
    rsl_clkgate u_mark_gate (
      .clk         (clk),
      .enable      (written[i] || entry_free[i] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (mark_clk)
    );

    always_ff @(posedge mark_clk) begin
      if (!rst_n) begin
        be <= '0;
        pieces <= '0;
      end else if (entry_free[i]) begin
        be <= '0;
        pieces <= '0;
      end else begin
        be <= be_merged[i];
        pieces <= pieces + PIECE_BITS'(1);
      end
    end

    assign line_q[i] = line;
    assign group_q[i] = group;
    assign be_q[i] = be;
    assign pieces_q[i] = pieces;

    for (genvar g = 0; g < BYTE_GROUPS; g++) begin : g_group
      rsl_clkgate u_gate (
        .clk         (clk),
        .enable      (data_enable[i][g]),
        .test_enable (scan_en),
        .gated_clk   (data_clk[i][g])
      );

      logic [63:0] word;

      always_ff @(posedge data_clk[i][g]) begin
        for (int b = 0; b < 8; b++) begin
          if (piece_write[8*g+b]) begin
            word[8*b +: 8] <= piece_data[64*g+8*b +: 8];
          end
        end
      end

      assign data_q[i][64*g +: 64] = word;
    end
  end

  // entries to the allocator
  assign entry_ready = ready_q;
  assign entry_ahead = ahead;
  assign entry_line = line_q;
  assign entry_group = group_q;
  assign entry_data = data_q;
  assign entry_be = be_q;
  assign entry_pieces = pieces_q;

  assign busy = piece_valid || (|held);

endmodule
