module rsl_cmpl
  import rsl_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,

  // acknowledged lines of the channels
  input  logic [CHANNELS-1:0]                  ack_valid,
  input  logic [CHANNELS-1:0][GROUP_BITS-1:0]  ack_group,
  input  logic [CHANNELS-1:0][PIECE_BITS-1:0]  ack_pieces,
  output logic [CHANNELS-1:0]                  ack_taken,

  // register access
  input  logic                                 access_valid,
  input  logic                                 access_write,
  input  logic                                 access_target,
  input  logic [GROUP_BITS-1:0]                access_group,
  input  logic [COUNT_BITS-1:0]                access_wdata,
  input  logic                                 access_arm,
  output logic                                 access_done,
  output logic [31:0]                          access_rdata,

  // notifications
  output logic                                 ntf_valid,
  output logic [GROUP_BITS-1:0]                ntf_group,
  input  logic                                 ntf_ready,

  output logic                                 clearing
);

  localparam int BANKS = 8;

  function automatic logic [BANKS-1:0] first_one(input logic [BANKS-1:0] request);
    logic [BANKS-1:0] below;
    below[0] = 1'b0;
    for (int bank = 1; bank < BANKS; bank++) begin
      below[bank] = below[bank-1] | request[bank-1];
    end
    return request & ~below;
  endfunction

  function automatic logic [2:0] encode(input logic [BANKS-1:0] one_hot);
    logic [2:0] index;
    index = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (one_hot[bank]) begin
        index = index | 3'(bank);
      end
    end
    return index;
  endfunction

  // candidates per bank and equal groups between channels
  logic [BANKS-1:0][CHANNELS-1:0] candidate;
  logic [CHANNELS-1:0][CHANNELS-1:0] same_group;
  logic [CHANNELS-1:0][4:0] ack_row;

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_channel
    assign ack_row[channel] = ack_group[channel][GROUP_BITS-1:3];
    for (genvar bank = 0; bank < BANKS; bank++) begin : g_candidate
      assign candidate[bank][channel] = ack_valid[channel] && ack_group[channel][2:0] == 3'(bank);
    end
    for (genvar other = 0; other < CHANNELS; other++) begin : g_same
      assign same_group[other][channel] = ack_row[other] == ack_row[channel];
    end
  end

  // pieces of this cycle, summed by the banks in the next
  logic [CHANNELS-1:0][PIECE_BITS-1:0] pieces_taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pieces_taken <= '0;
    end else begin
      pieces_taken <= ack_pieces;
    end
  end

  // register access held for its bank
  logic [BANKS-1:0] access_pending;
  logic access_held_write;
  logic access_held_target;
  logic [4:0] access_held_row;
  logic [COUNT_BITS-1:0] access_value;
  logic access_held_arm;
  logic [BANKS-1:0] access_issue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_pending <= '0;
      access_held_write <= 1'b0;
      access_held_target <= 1'b0;
      access_held_row <= '0;
      access_value <= '0;
      access_held_arm <= 1'b0;
    end else if (access_valid) begin
      access_pending <= BANKS'(1) << access_group[2:0];
      access_held_write <= access_write;
      access_held_target <= access_target;
      access_held_row <= access_group[GROUP_BITS-1:3];
      access_value <= access_wdata;
      access_held_arm <= access_arm;
    end else if (|access_issue) begin
      access_pending <= '0;
    end
  end

  // banks
  logic [BANKS-1:0][CHANNELS-1:0] take;
  logic [BANKS-1:0] bank_done;
  logic [BANKS-1:0][31:0] bank_rdata;
  logic [BANKS-1:0] notify_valid;
  logic [BANKS-1:0][4:0] notify_row;
  logic [BANKS-1:0] notify_pop;
  logic [BANKS-1:0] bank_clearing;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    rsl_cmpl_bank u_bank (
      .clk           (clk),
      .rst_n         (rst_n),
      .candidate     (candidate[bank]),
      .row           (ack_row),
      .same_group    (same_group),
      .pieces_taken  (pieces_taken),
      .take          (take[bank]),
      .access_valid  (access_pending[bank]),
      .access_write  (access_held_write),
      .access_target (access_held_target),
      .access_row    (access_held_row),
      .access_value  (access_value),
      .access_arm    (access_held_arm),
      .access_issue  (access_issue[bank]),
      .access_done   (bank_done[bank]),
      .access_rdata  (bank_rdata[bank]),
      .notify_valid  (notify_valid[bank]),
      .notify_row    (notify_row[bank]),
      .notify_pop    (notify_pop[bank]),
      .clearing      (bank_clearing[bank])
    );
  end

  always_comb begin
    ack_taken = '0;
    access_done = 1'b0;
    access_rdata = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      ack_taken = ack_taken | take[bank];
      access_done = access_done | bank_done[bank];
      access_rdata = access_rdata | bank_rdata[bank];
    end
  end

  assign clearing = |bank_clearing;

  // notification output, round robin over the banks
  logic [2:0] last_bank;
  logic [BANKS-1:0] after_last;
  logic [BANKS-1:0] later;
  logic [BANKS-1:0] chosen;
  logic load;
  logic [GROUP_BITS-1:0] chosen_group;

  assign after_last = {BANKS{1'b1}} << ({1'b0, last_bank} + 4'd1);

  assign later = notify_valid & after_last;
  assign chosen = |later ? first_one(later) : first_one(notify_valid);
  assign load = !ntf_valid || ntf_ready;
  assign notify_pop = chosen & {BANKS{load}};

  always_comb begin
    chosen_group = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (chosen[bank]) begin
        chosen_group = chosen_group | {notify_row[bank], 3'(bank)};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ntf_valid <= 1'b0;
      ntf_group <= '0;
      last_bank <= '0;
    end else if (load) begin
      ntf_valid <= |notify_valid;
      if (|notify_valid) begin
        ntf_group <= chosen_group;
        last_bank <= encode(chosen);
      end
    end
  end

endmodule
