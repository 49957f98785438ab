module rsl_wch
  import rsl_pkg::*;
#(
  parameter int CHANNEL = 0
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
  output logic                                 busy,

  // write channel
  output logic                                 wch_valid,
  output logic [LINE_ADDR_BITS-1:0]            wch_addr,
  output logic [GROUP_BITS-1:0]                wch_group,
  output logic [FLIT_BITS-1:0]                 wch_data,
  output logic [LINE_BYTES-1:0]                wch_be,
  input  logic                                 wch_ready,
  input  logic                                 wch_ack,

  // acknowledged lines to the counters
  output logic                                 ack_valid,
  output logic [GROUP_BITS-1:0]                ack_group,
  output logic [PIECE_BITS-1:0]                ack_pieces,
  input  logic                                 ack_taken
);

  localparam int WORD_BITS = FLIT_BITS + LINE_BYTES + LINE_ADDR_BITS + GROUP_BITS + PIECE_BITS;
  localparam int SLICE_BITS = 64;
  localparam int SLICES = (WORD_BITS + SLICE_BITS - 1) / SLICE_BITS;
  localparam int COPIES = SLICES + 1;
  localparam int CONTROL = SLICES;
  localparam int FIFO_PTR_BITS = $clog2(OUTSTANDING_DEPTH);
  localparam int FIFO_COUNT_BITS = FIFO_PTR_BITS + 1;
  localparam int ENTRY_BITS = GROUP_BITS + PIECE_BITS;
  localparam logic [2:0] BANK = 3'(CHANNEL);

  function automatic logic [PORTS-1:0] round_robin(input logic [PORTS-1:0] request, input logic [1:0] last);
    logic [PORTS-1:0] winner;
    logic found;
    logic [1:0] index;
    winner = '0;
    found = 1'b0;
    for (int step = 1; step <= PORTS; step++) begin
      index = last + 2'(step);
      if (!found && request[index]) begin
        winner[index] = 1'b1;
        found = 1'b1;
      end
    end
    return winner;
  endfunction

  function automatic logic [1:0] encode(input logic [PORTS-1:0] one_hot);
    logic [1:0] index;
    index = '0;
    for (int port = 0; port < PORTS; port++) begin
      if (one_hot[port]) begin
        index = index | 2'(port);
      end
    end
    return index;
  endfunction

  // line words: data, enables, address, group, pieces
  logic [PORTS-1:0][WORD_BITS-1:0] port_word;

  for (genvar port = 0; port < PORTS; port++) begin : g_word
    assign port_word[port] = {line_pieces[port], line_group[port], line_addr[port], line_be[port], line_data[port]};
  end

  // local request registers, one copy per slice and one for control
  logic [COPIES-1:0][PORTS-1:0] request;
  logic [COPIES-1:0][1:0] last_port;
  logic [COPIES-1:0][PORTS-1:0] pick;
  logic [PORTS-1:0] request_here;
  logic capture;

  for (genvar port = 0; port < PORTS; port++) begin : g_request
    assign request_here[port] = req_valid[port] && req_bank[port] == BANK;
  end

  for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy
    assign pick[copy] = round_robin(request[copy], last_port[copy]);

    always_ff @(posedge line_clk) begin
      if (!rst_n) begin
        request[copy] <= '0;
        last_port[copy] <= '0;
      end else begin
        request[copy] <= request_here;
        if (capture) begin
          last_port[copy] <= encode(pick[copy]);
        end
      end
    end
  end

  // queue state
  logic head_valid;
  logic tail_valid;
  logic valid_out;
  logic transfer;
  logic load_head;
  logic load_tail;
  logic head_valid_next;
  logic tail_valid_next;

  // the line follows its request by one cycle, so the registered request alone decides the grant
  assign grant = pick[CONTROL] & {PORTS{!tail_valid}};
  assign capture = |grant;
  assign transfer = valid_out && wch_ready;
  assign load_head = (capture && (!head_valid || (transfer && !tail_valid))) || (transfer && tail_valid);
  assign load_tail = capture && head_valid && !transfer;
  assign head_valid_next = (head_valid && !transfer) || tail_valid || capture;
  assign tail_valid_next = (tail_valid && !transfer) || load_tail;
  assign busy = |request[CONTROL] || head_valid || tail_valid;

  // outstanding lines
  logic [FIFO_COUNT_BITS-1:0] outstanding;
  logic full_next;

  assign full_next = outstanding == FIFO_COUNT_BITS'(OUTSTANDING_DEPTH)
                     || (outstanding == FIFO_COUNT_BITS'(OUTSTANDING_DEPTH - 1) && transfer);

  always_ff @(posedge line_clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
      valid_out <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      tail_valid <= tail_valid_next;
      valid_out <= head_valid_next && !full_next;
    end
  end

  // two-slot queue, each slice behind its own clock gates
  logic [WORD_BITS-1:0] head_word;

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    localparam int LOW = slice * SLICE_BITS;
    localparam int HIGH = (LOW + SLICE_BITS < WORD_BITS) ? LOW + SLICE_BITS - 1 : WORD_BITS - 1;

    logic [HIGH-LOW:0] selected;
    logic [HIGH-LOW:0] head_slice;
    logic [HIGH-LOW:0] tail_slice;
    logic head_clk;
    logic tail_clk;

    always_comb begin
      selected = '0;
      for (int port = 0; port < PORTS; port++) begin
        if (pick[slice][port]) begin
          selected = selected | port_word[port][HIGH:LOW];
        end
      end
    end

    rsl_clkgate u_head_gate (
      .clk         (line_clk),
      .enable      (load_head),
      .test_enable (scan_en),
      .gated_clk   (head_clk)
    );

    rsl_clkgate u_tail_gate (
      .clk         (line_clk),
      .enable      (load_tail),
      .test_enable (scan_en),
      .gated_clk   (tail_clk)
    );

    always_ff @(posedge head_clk) begin
      head_slice <= tail_valid ? tail_slice : selected;
    end

    always_ff @(posedge tail_clk) begin
      tail_slice <= selected;
    end

    assign head_word[HIGH:LOW] = head_slice;
  end

  assign wch_valid = valid_out;
  assign {wch_group, wch_addr, wch_be, wch_data} = head_word[WORD_BITS-PIECE_BITS-1:0];

  // The fifo and the presentation register sit beside the counters, far from the pins, so only registers
  // cross that distance: the transfer record and the sampled ack go out, the delivery count comes back.
  logic record_valid;
  logic [ENTRY_BITS-1:0] record;
  logic ack_sampled;
  logic delivered;

  // pin side: records, sampled acks and the outstanding count, which sees a delivery a cycle late
  logic [FIFO_COUNT_BITS-1:0] outstanding_kept;
  logic [FIFO_COUNT_BITS-1:0] outstanding_more;

  assign outstanding_kept = delivered ? outstanding - 1'b1 : outstanding;
  assign outstanding_more = delivered ? outstanding : outstanding + 1'b1;

  always_ff @(posedge clk) begin
    record <= head_word[WORD_BITS-1:WORD_BITS-ENTRY_BITS];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
      ack_sampled <= 1'b0;
      outstanding <= '0;
    end else begin
      record_valid <= transfer;
      ack_sampled <= wch_ack;
      outstanding <= transfer ? outstanding_more : outstanding_kept;
    end
  end

  // counter side: fifo of group and pieces, and the acknowledged entry held until taken
  logic [OUTSTANDING_DEPTH-1:0][ENTRY_BITS-1:0] fifo;
  logic [FIFO_PTR_BITS-1:0] write_pointer;
  logic [FIFO_PTR_BITS-1:0] read_pointer;
  logic [FIFO_COUNT_BITS-1:0] acknowledged;
  logic [FIFO_COUNT_BITS-1:0] acknowledged_more;
  logic [FIFO_COUNT_BITS-1:0] acknowledged_less;
  logic present;

  assign present = (!ack_valid || ack_taken) && (acknowledged != '0 || ack_sampled);

  // both outcomes ready before the late take from the counters
  assign acknowledged_more = acknowledged + FIFO_COUNT_BITS'(ack_sampled);
  assign acknowledged_less = acknowledged_more - 1'b1;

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
      delivered <= 1'b0;
      ack_valid <= 1'b0;
      ack_group <= '0;
      ack_pieces <= '0;
    end else begin
      if (record_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      acknowledged <= present ? acknowledged_less : acknowledged_more;
      delivered <= ack_valid && ack_taken;
      if (present) begin
        read_pointer <= read_pointer + 1'b1;
        {ack_pieces, ack_group} <= fifo[read_pointer];
      end
      ack_valid <= present || (ack_valid && !ack_taken);
    end
  end

endmodule
