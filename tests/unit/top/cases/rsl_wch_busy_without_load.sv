module rsl_wch
  import rsl_pkg::*;
#(
  parameter int CHANNEL = 0,
  parameter int ACK_SLOTS = 4
) (
  input  logic                                 clk,
  input  logic                                 line_clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  // requests and lines of the partitions
  input  logic [PORTS-1:0]                     req_valid,
  input  logic [PORTS-1:0][2:0]                req_bank,
  input  logic [PORTS-1:0][LINE_ADDR_BITS-1:0] line_addr,
  input  logic [PORTS-1:0][GROUP_BITS-1:0]     line_group,
  input  logic [PORTS-1:0][FLIT_BITS-1:0]      line_data,
  input  logic [PORTS-1:0][LINE_BYTES-1:0]     line_be,
  input  logic [PORTS-1:0][PIECE_BITS-1:0]     line_pieces,
  output logic [PORTS-1:0]                     grant,
  output logic                                 busy_next,

  // write channel
  output logic                                 wch_valid,
  output logic [LINE_ADDR_BITS-1:0]            wch_addr,
  output logic [GROUP_BITS-1:0]                wch_group,
  output logic [FLIT_BITS-1:0]                 wch_data,
  output logic [LINE_BYTES-1:0]                wch_be,
  input  logic                                 wch_ready,
  input  logic                                 wch_ack,

  // acknowledged lines to the counters, one a cycle against credits
  output logic                                 ack_valid,
  output logic [GROUP_BITS-1:0]                ack_group,
  output logic [PIECE_BITS-1:0]                ack_pieces,
  input  logic                                 ack_credit
);

  localparam int WORD_BITS = FLIT_BITS + LINE_BYTES + LINE_ADDR_BITS + GROUP_BITS + PIECE_BITS;
  localparam int SLICE_BITS = 64;
  localparam int SLICES = (WORD_BITS + SLICE_BITS - 1) / SLICE_BITS;
  localparam int COPIES = SLICES + 1;
  localparam int CONTROL = SLICES;
  localparam int FIFO_PTR_BITS = $clog2(OUTSTANDING_DEPTH);
  localparam int FIFO_COUNT_BITS = FIFO_PTR_BITS + 1;
  localparam int CREDIT_BITS = $clog2(ACK_SLOTS + 1);
  localparam int ENTRY_BITS = GROUP_BITS + PIECE_BITS;
  localparam logic [2:0] BANK = 3'(CHANNEL);

  localparam int PAIRS = PORTS * (PORTS - 1) / 2;

  // bit of the pair (first, second), first below second
  function automatic int pair(input int first, input int second);
    return first * PORTS + second - (first + 1) * (first + 2) / 2;
  endfunction

  // The port whose last line on this channel was taken longest ago wins. Bit pair(i, j) of the order is set
  // while port i stands before port j.
  function automatic logic [PORTS-1:0] least_recent(input logic [PORTS-1:0] request, input logic [PAIRS-1:0] order);
    logic [PORTS-1:0] winner;
    logic ahead;
    for (int port = 0; port < PORTS; port++) begin
      winner[port] = request[port];
      for (int other = 0; other < PORTS; other++) begin
        if (other != port) begin
          ahead = other < port ? order[pair(other, port)] : !order[pair(port, other)];
          if (request[other] && ahead) begin
            winner[port] = 1'b0;
          end
        end
      end
    end
    return winner;
  endfunction

  // line words: data, enables, address, group, pieces
  logic [PORTS-1:0][WORD_BITS-1:0] port_word;

  for (genvar port = 0; port < PORTS; port++) begin : g_word
    assign port_word[port] = {line_pieces[port], line_group[port], line_addr[port], line_be[port], line_data[port]};
  end

  // local request registers, one copy per slice and one for control
  logic [COPIES-1:0][PORTS-1:0] request;
  logic [PAIRS-1:0] order;
  logic [COPIES-1:0][PORTS-1:0] pick;
  logic [PORTS-1:0] request_here;
  logic capture;

  for (genvar port = 0; port < PORTS; port++) begin : g_request
    assign request_here[port] = req_valid[port] && req_bank[port] == BANK;
  end

  // The requests are taken on the free clock, so that the line clock's root gate can open a cycle after them
  // from a register instead of from the partitions' pins.
  for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy
    assign pick[copy] = least_recent(request[copy], order);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        request[copy] <= '0;
      end else begin
        request[copy] <= request_here;
      end
    end
  end

  // one port order for all the copies, moved by the control copy's pick
  always_ff @(posedge line_clk) begin
    if (!rst_n) begin
      order <= '1;
    end else begin
      for (int first = 0; first < PORTS; first++) begin
        for (int second = first + 1; second < PORTS; second++) begin
          if (capture && pick[CONTROL][first]) begin
            order[pair(first, second)] <= 1'b0;
          end else if (capture && pick[CONTROL][second]) begin
            order[pair(first, second)] <= 1'b1;
          end
        end
      end
    end
  end

  // Two line slots written and read by pointer, so that a captured line goes straight from the select into its
  // slot and the far partitions' lines pass no queue multiplexer.
  logic [1:0] slot_valid;
  logic write_slot;
  logic read_slot;
  logic [2*SLICES-1:0] read_select;
  logic valid_out;
  logic transfer;
  logic [1:0] load;
  logic [1:0] unload;
  logic [1:0] slot_valid_kept;
  logic [1:0] slot_valid_moved;
  logic [PORTS-1:0] grant_now;

  // the line follows its request by one cycle, so the registered request alone decides the grant
  assign grant_now = pick[CONTROL] & {PORTS{!(&slot_valid)}};
  assign capture = |grant_now;
  assign transfer = valid_out && wch_ready;
  assign load[0] = capture && !write_slot;
  assign load[1] = capture && write_slot;
  assign unload[0] = !read_slot;
  assign unload[1] = read_slot;

  // wch_ready comes late, so every state that a transfer changes is computed both ways and chosen by it last
  assign slot_valid_kept = slot_valid | load;
  assign slot_valid_moved = (slot_valid & ~unload) | load;

  // slots held now, leaving out the line being loaded
  assign busy_next = |slot_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant <= '0;
    end else begin
      grant <= grant_now;
    end
  end

  // lines transferred and not yet sent to the counters, which the fifo must hold
  logic [FIFO_COUNT_BITS-1:0] occupancy;
  logic [FIFO_COUNT_BITS-1:0] occupancy_kept;
  logic [FIFO_COUNT_BITS-1:0] occupancy_moved;
  logic valid_kept;
  logic valid_moved;
  logic send;

  assign occupancy_kept = send ? occupancy - 1'b1 : occupancy;
  assign occupancy_moved = send ? occupancy : occupancy + 1'b1;
  assign valid_kept = |slot_valid_kept && occupancy_kept != FIFO_COUNT_BITS'(OUTSTANDING_DEPTH);
  assign valid_moved = |slot_valid_moved && occupancy_moved != FIFO_COUNT_BITS'(OUTSTANDING_DEPTH);

  always_ff @(posedge line_clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
      write_slot <= 1'b0;
      read_slot <= 1'b0;
    end else begin
      slot_valid <= transfer ? slot_valid_moved : slot_valid_kept;
      if (capture) begin
        write_slot <= !write_slot;
      end
      if (transfer) begin
        read_slot <= !read_slot;
      end
    end
  end

  // copies of the read pointer for the output multiplexer, half a slice each, on the free clock so that the
  // gated clock's delay stays off the output paths
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_select <= '0;
    end else if (transfer) begin
      read_select <= ~read_select;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_out <= 1'b0;
      occupancy <= '0;
    end else begin
      valid_out <= transfer ? valid_moved : valid_kept;
      occupancy <= transfer ? occupancy_moved : occupancy_kept;
    end
  end

  // slots, each slice behind its own clock gates
  logic [WORD_BITS-1:0] head_word;

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    localparam int LOW = slice * SLICE_BITS;
    localparam int HIGH = (LOW + SLICE_BITS < WORD_BITS) ? LOW + SLICE_BITS - 1 : WORD_BITS - 1;

    logic [HIGH-LOW:0] selected;
    logic [1:0][HIGH-LOW:0] slot;

    always_comb begin
      selected = '0;
      for (int port = 0; port < PORTS; port++) begin
        if (pick[slice][port]) begin
          selected = selected | port_word[port][HIGH:LOW];
        end
      end
    end

    for (genvar index = 0; index < 2; index++) begin : g_slot
      logic slot_clk;
      logic [HIGH-LOW:0] data;

      rsl_clkgate u_gate (
        .clk         (line_clk),
        .enable      (load[index]),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        data <= selected;
      end

      assign slot[index] = data;
    end

    localparam int MIDDLE = (LOW + HIGH + 1) / 2;

    assign head_word[MIDDLE-1:LOW] = read_select[2*slice] ? slot[1][MIDDLE-LOW-1:0] : slot[0][MIDDLE-LOW-1:0];
    assign head_word[HIGH:MIDDLE] = read_select[2*slice+1] ? slot[1][HIGH-LOW:MIDDLE-LOW] : slot[0][HIGH-LOW:MIDDLE-LOW];
  end

  assign wch_valid = valid_out;
  assign {wch_group, wch_addr, wch_be, wch_data} = head_word[WORD_BITS-PIECE_BITS-1:0];

  // transfer record and sampled acknowledgment, at the pins
  logic record_valid;
  logic [ENTRY_BITS-1:0] record;
  logic ack_sampled;

  always_ff @(posedge clk) begin
    record <= head_word[WORD_BITS-1:WORD_BITS-ENTRY_BITS];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
      ack_sampled <= 1'b0;
    end else begin
      record_valid <= transfer;
      ack_sampled <= wch_ack;
    end
  end

  // Fifo of group and pieces per transferred line. Its head goes to the counters once acknowledged and while a
  // slot is free there. The counters sit across the die, so the returned credit is registered here before use.
  logic [OUTSTANDING_DEPTH-1:0][ENTRY_BITS-1:0] fifo;
  logic [FIFO_PTR_BITS-1:0] write_pointer;
  logic [FIFO_PTR_BITS-1:0] read_pointer;
  logic [FIFO_COUNT_BITS-1:0] acknowledged;
  logic [CREDIT_BITS-1:0] credits;
  logic credit_seen;

  assign send = (acknowledged != '0 || ack_sampled) && (credits != '0 || credit_seen);

  always_ff @(posedge clk) begin
    if (record_valid) begin
      fifo[write_pointer] <= record;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      acknowledged <= '0;
      credits <= CREDIT_BITS'(ACK_SLOTS);
      credit_seen <= 1'b0;
      ack_valid <= 1'b0;
      ack_group <= '0;
      ack_pieces <= '0;
    end else begin
      credit_seen <= ack_credit;
      if (record_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (ack_sampled && !send) begin
        acknowledged <= acknowledged + 1'b1;
      end else if (send && !ack_sampled) begin
        acknowledged <= acknowledged - 1'b1;
      end
      if (credit_seen && !send) begin
        credits <= credits + 1'b1;
      end else if (send && !credit_seen) begin
        credits <= credits - 1'b1;
      end
      ack_valid <= send;
      if (send) begin
        read_pointer <= read_pointer + 1'b1;
        {ack_pieces, ack_group} <= fifo[read_pointer];
      end
    end
  end

endmodule
