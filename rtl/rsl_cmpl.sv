module rsl_cmpl
  import rsl_pkg::*;
#(
  parameter int ACK_SLOTS = 4
) (
  input  logic                                 clk,
  input  logic                                 rst_n,

  // acknowledged lines of the channels, one a cycle against credits
  input  logic [CHANNELS-1:0]                  ack_valid,
  input  logic [CHANNELS-1:0][GROUP_BITS-1:0]  ack_group,
  input  logic [CHANNELS-1:0][PIECE_BITS-1:0]  ack_pieces,
  output logic [CHANNELS-1:0]                  ack_credit,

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
  localparam int ENTRY_BITS = GROUP_BITS + PIECE_BITS;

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

  // Each channel's acknowledgments wait here, so that the counters take them from registers of their own. A
  // taken head leaves at the next edge, and until then the entry behind it is offered, so that the take decision
  // ends at one register per channel. Each taken entry returns one credit to its channel, registered.
  logic [CHANNELS-1:0] taken;
  logic [CHANNELS-1:0] taken_before;
  logic [BANKS-1:0][CHANNELS-1:0] candidate;
  logic [CHANNELS-1:0][4:0] head_row;
  logic [CHANNELS-1:0][PIECE_BITS-1:0] taken_pieces;

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_buffer
    logic [ACK_SLOTS-1:0] slot_valid;
    logic [ACK_SLOTS-1:0][ENTRY_BITS-1:0] slot;
    logic [ACK_SLOTS-1:0] kept_valid;
    logic [ACK_SLOTS-1:0][ENTRY_BITS-1:0] kept;
    logic [1:0][BANKS-1:0] offer;

    // shift out the head taken before, then fill the first free slot
    for (genvar index = 0; index < ACK_SLOTS; index++) begin : g_slot
      if (index < ACK_SLOTS - 1) begin : g_inner
        assign kept_valid[index] = taken_before[channel] ? slot_valid[index+1] : slot_valid[index];
        assign kept[index] = taken_before[channel] ? slot[index+1] : slot[index];
      end else begin : g_last
        assign kept_valid[index] = !taken_before[channel] && slot_valid[index];
        assign kept[index] = slot[index];
      end
    end

    always_ff @(posedge clk) begin
      for (int index = 0; index < ACK_SLOTS; index++) begin
        slot[index] <= kept_valid[index] ? kept[index] : {ack_pieces[channel], ack_group[channel]};
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_valid <= '0;
      end else begin
        for (int index = 0; index < ACK_SLOTS; index++) begin
          if (index == 0) begin
            slot_valid[index] <= kept_valid[index] || ack_valid[channel];
          end else begin
            slot_valid[index] <= kept_valid[index] || (kept_valid[index-1] && ack_valid[channel]);
          end
        end
      end
    end

    // the offered entry and its bank, decoded for both slots beside the choice
    for (genvar index = 0; index < 2; index++) begin : g_offer
      for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
        assign offer[index][bank] = slot_valid[index] && slot[index][2:0] == 3'(bank);
      end
    end

    for (genvar bank = 0; bank < BANKS; bank++) begin : g_candidate
      assign candidate[bank][channel] = taken_before[channel] ? offer[1][bank] : offer[0][bank];
    end

    assign head_row[channel] = taken_before[channel] ? slot[1][GROUP_BITS-1:3] : slot[0][GROUP_BITS-1:3];

    // a head taken in the last cycle is still in slot 0, where the banks read its pieces
    assign taken_pieces[channel] = slot[0][ENTRY_BITS-1:GROUP_BITS];
  end

  // the credit is a copy of its own, so that its wire to the channel loads no register of the take loop
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken_before <= '0;
      ack_credit <= '0;
    end else begin
      taken_before <= taken;
      ack_credit <= taken;
    end
  end

  // equal groups between the offered entries
  logic [CHANNELS-1:0][CHANNELS-1:0] same_group;

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_channel
    for (genvar other = 0; other < CHANNELS; other++) begin : g_same
      assign same_group[other][channel] = head_row[other] == head_row[channel];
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
      .row           (head_row),
      .same_group    (same_group),
      .pieces_taken  (taken_pieces),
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

  // one access at a time, so the banks share the result register
  always_comb begin
    taken = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      taken = taken | take[bank];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_done <= 1'b0;
      access_rdata <= '0;
    end else begin
      access_done <= |bank_done;
      access_rdata <= '0;
      for (int bank = 0; bank < BANKS; bank++) begin
        if (bank_done[bank]) begin
          access_rdata <= bank_rdata[bank];
        end
      end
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
