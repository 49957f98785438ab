module rsl_alloc_port
  import rsl_pkg::*;
#(
  parameter int WCB_ENTRIES = 12
) (
  input  logic                                       clk,
  input  logic                                       rst_n,
  input  logic                                       scan_en,

  // closed entries of the write-combining buffer
  input  logic [WCB_ENTRIES-1:0]                     entry_ready,
  input  logic [WCB_ENTRIES-1:0][WCB_ENTRIES-1:0]    entry_ahead,
  input  logic [WCB_ENTRIES-1:0][LINE_ADDR_BITS-1:0] entry_line,
  input  logic [WCB_ENTRIES-1:0][GROUP_BITS-1:0]     entry_group,
  input  logic [WCB_ENTRIES-1:0][FLIT_BITS-1:0]      entry_data,
  input  logic [WCB_ENTRIES-1:0][LINE_BYTES-1:0]     entry_be,
  input  logic [WCB_ENTRIES-1:0][PIECE_BITS-1:0]     entry_pieces,
  output logic [WCB_ENTRIES-1:0]                     entry_free,
  input  logic                                       short_of_room,

  // lines to the write channels
  input  logic [2:0]                                 ln_slot,
  output logic                                       ln_req_valid,
  output logic [2:0]                                 ln_req_bank,
  output logic                                       ln_valid,
  output logic [LINE_ADDR_BITS-1:0]                  ln_addr,
  output logic [GROUP_BITS-1:0]                      ln_group,
  output logic [FLIT_BITS-1:0]                       ln_data,
  output logic [LINE_BYTES-1:0]                      ln_be,
  output logic [PIECE_BITS-1:0]                      ln_pieces,
  input  logic                                       ln_grant
);

  localparam int BANKS = CHANNELS;
  localparam int BYTE_GROUPS = LINE_BYTES / 8;

  // registers
  logic [BANKS-1:0]                  slot_q;
  logic [BANKS-1:0]                  available;
  logic                              many_q;
  logic                              request_valid_q;
  logic [2:0]                        request_bank_q;
  logic [WCB_ENTRIES-1:0]            requested_q;
  logic [BYTE_GROUPS:0][WCB_ENTRIES-1:0] line_pick_q;
  logic [WCB_ENTRIES-1:0]            sent_q;
  logic [WCB_ENTRIES-1:0]            offered_q;
  logic [WCB_ENTRIES-1:0]            decided_q;
  logic                              grant_q;
  logic                              line_valid_q;

  // selection
  logic [WCB_ENTRIES-1:0]            pending;
  logic [WCB_ENTRIES-1:0]            eligible;
  logic [WCB_ENTRIES-1:0][BANKS-1:0] bank_of;
  logic [WCB_ENTRIES-1:0]            oldest;
  logic [WCB_ENTRIES-1:0]            behind;
  logic [BANKS-1:0][BANKS-1:0]       nearer;
  logic                              slot_odd;
  logic [BANKS-1:0]                  allowed;
  logic                              one_entry;
  logic [BANKS-1:0]                  candidate;
  logic [BANKS-1:0]                  winner;
  logic [2:0]                        winner_bank;
  logic [WCB_ENTRIES-1:0]            select;
  logic [BANKS-1:0]                  bank_any;
  logic [BANKS-1:0]                  bank_many;
  logic [2:0]                        next_slot;

  // line register load
  logic [LINE_ADDR_BITS-1:0]         line_addr;
  logic [GROUP_BITS-1:0]             line_group;
  logic [FLIT_BITS-1:0]              line_data;
  logic [LINE_BYTES-1:0]             line_be;
  logic [PIECE_BITS-1:0]             line_pieces;
  logic [BYTE_GROUPS:0]              line_clk;

  // an entry is pending from its request until its grant has been seen
  assign pending = requested_q | sent_q | offered_q | decided_q;
  assign eligible = entry_ready & ~pending;

  always_comb begin
    for (int i = 0; i < WCB_ENTRIES; i++) begin
      bank_of[i] = '0;
      bank_of[i][entry_line[i][2:0]] = 1'b1;
    end
  end

  // oldest eligible entry of each bank
  always_comb begin
    for (int i = 0; i < WCB_ENTRIES; i++) begin
      behind[i] = 1'b0;
      for (int j = 0; j < WCB_ENTRIES; j++) begin
        if (eligible[j] && entry_ahead[j][i]) begin
          behind[i] = 1'b1;
        end
      end
      oldest[i] = eligible[i] && !behind[i];
    end
  end

  // banks that hold an eligible entry
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_any[b] = 1'b0;
      bank_many[b] = 1'b0;
      for (int i = 0; i < WCB_ENTRIES; i++) begin
        if (eligible[i] && bank_of[i][b]) begin
          bank_any[b] = 1'b1;
          if (behind[i]) begin
            bank_many[b] = 1'b1;
          end
        end
      end
    end
  end

  // A partition with one eligible entry left requests its bank only while the bank is open to it: its own slot, or a
  // bank at an odd distance from it, which is no other partition's slot. A buffer short of room waits for no slot,
  // since then each cycle of waiting stalls the port. With two entries or more it chooses from its slot on.
  assign slot_odd = |(slot_q & BANKS'(8'b1010_1010));

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      allowed[b] = slot_q[b] || (b % 2 == 1) != slot_odd;
    end
  end

  assign one_entry = !short_of_room && available != '0 && (available & (available - 1'b1)) == '0 && !many_q;
  assign candidate = one_entry ? available & allowed : available;

  // bank c is nearer than bank b when it comes first from the slot on
  always_comb begin
    for (int c = 0; c < BANKS; c++) begin
      for (int b = 0; b < BANKS; b++) begin
        nearer[c][b] = 1'b0;
        for (int k = 0; k < BANKS; k++) begin
          if (((c - k) & (BANKS - 1)) < ((b - k) & (BANKS - 1))) begin
            nearer[c][b] = nearer[c][b] | slot_q[k];
          end
        end
      end
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      winner[b] = candidate[b];
      for (int c = 0; c < BANKS; c++) begin
        if (candidate[c] && nearer[c][b]) begin
          winner[b] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    winner_bank = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (winner[b]) begin
        winner_bank = winner_bank | 3'(b);
      end
    end
  end

  always_comb begin
    for (int i = 0; i < WCB_ENTRIES; i++) begin
      select[i] = oldest[i] && (|(bank_of[i] & winner));
    end
  end

  // the slot counter of the top advances every cycle, so the slot of the next cycle is this one plus one
  assign next_slot = ln_slot + 3'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_q <= '0;
      available <= '0;
      many_q <= 1'b0;
      request_valid_q <= 1'b0;
      request_bank_q <= '0;
      requested_q <= '0;
      line_pick_q <= '0;
      sent_q <= '0;
      offered_q <= '0;
      decided_q <= '0;
      grant_q <= 1'b0;
      line_valid_q <= 1'b0;
    end else begin
      slot_q <= BANKS'(1) << next_slot;
      // a bank stays available unless its only eligible entry is requested now
      available <= bank_any & ~(winner & ~bank_many);
      many_q <= |bank_many;
      request_valid_q <= |candidate;
      request_bank_q <= winner_bank;
      requested_q <= select;
      line_pick_q <= {(BYTE_GROUPS + 1){select}};
      sent_q <= requested_q;
      offered_q <= sent_q;
      decided_q <= offered_q;
      grant_q <= ln_grant;
      line_valid_q <= request_valid_q;
    end
  end

  assign entry_free = grant_q ? decided_q : '0;

  // line register, loaded from the requested entry through a select copied for each 64-bit group
  always_comb begin
    line_addr = '0;
    line_group = '0;
    line_data = '0;
    line_be = '0;
    line_pieces = '0;
    for (int i = 0; i < WCB_ENTRIES; i++) begin
      for (int g = 0; g < BYTE_GROUPS; g++) begin
        if (line_pick_q[g][i]) begin
          line_data[64*g +: 64] = line_data[64*g +: 64] | entry_data[i][64*g +: 64];
        end
      end
      if (line_pick_q[BYTE_GROUPS][i]) begin
        line_addr = line_addr | entry_line[i];
        line_group = line_group | entry_group[i];
        line_be = line_be | entry_be[i];
        line_pieces = line_pieces | entry_pieces[i];
      end
    end
  end

  for (genvar g = 0; g <= BYTE_GROUPS; g++) begin : g_line_gate
    rsl_clkgate u_gate (
      .clk         (clk),
      .enable      (request_valid_q),
      .test_enable (scan_en),
      .gated_clk   (line_clk[g])
    );
  end

  for (genvar g = 0; g < BYTE_GROUPS; g++) begin : g_line_data
    logic [63:0] word;

    always_ff @(posedge line_clk[g]) begin
      word <= line_data[64*g +: 64];
    end

    assign ln_data[64*g +: 64] = word;
  end

  always_ff @(posedge line_clk[BYTE_GROUPS]) begin
    ln_addr <= line_addr;
    ln_group <= line_group;
    ln_be <= line_be;
    ln_pieces <= line_pieces;
  end

  assign ln_req_valid = request_valid_q;
  assign ln_req_bank = request_bank_q;
  assign ln_valid = line_valid_q;

endmodule
