module rsl_cmpl_bank
  import rsl_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,

  // acknowledgments at the heads of the channels' buffers
  input  logic [CHANNELS-1:0]                   candidate,
  input  logic [CHANNELS-1:0][4:0]              row,
  input  logic [CHANNELS-1:0][CHANNELS-1:0]     same_group,
  input  logic [CHANNELS-1:0][PIECE_BITS-1:0]   pieces_taken,
  output logic [CHANNELS-1:0]                   take,

  // register access
  input  logic                                  access_valid,
  input  logic                                  access_write,
  input  logic                                  access_target,
  input  logic [4:0]                            access_row,
  input  logic [COUNT_BITS-1:0]                 access_value,
  input  logic                                  access_arm,
  output logic                                  access_issue,
  output logic                                  access_done,
  output logic [31:0]                           access_rdata,

  // notifications
  output logic                                  notify_valid,
  output logic [4:0]                            notify_row,
  input  logic                                  notify_pop,

  output logic                                  clearing
);

  localparam int PENDING = 4;
  localparam int QUEUE = 3;
  localparam int SUM_BITS = COUNT_BITS;
  localparam int PIECES_SUM_BITS = PIECE_BITS + 3;
  localparam int FIELD_BITS = 2 * COUNT_BITS + 1;
  localparam int ROW_BITS = FIELD_BITS + 1;
  localparam int ARMED_BIT = 2 * COUNT_BITS;
  localparam int SELECT_COPIES = 2;

  function automatic logic [CHANNELS-1:0] first_one(input logic [CHANNELS-1:0] request);
    logic [CHANNELS-1:0] below;
    below[0] = 1'b0;
    for (int channel = 1; channel < CHANNELS; channel++) begin
      below[channel] = below[channel-1] | request[channel-1];
    end
    return request & ~below;
  endfunction

  function automatic logic [2:0] encode(input logic [CHANNELS-1:0] one_hot);
    logic [2:0] index;
    index = '0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (one_hot[channel]) begin
        index = index | 3'(channel);
      end
    end
    return index;
  endfunction

  function automatic logic [1:0][PIECE_BITS+2:0] compress(input logic [PIECE_BITS+2:0] first,
                                                          input logic [PIECE_BITS+2:0] second,
                                                          input logic [PIECE_BITS+2:0] third);
    logic [1:0][PIECE_BITS+2:0] result;
    result[0] = first ^ second ^ third;
    result[1] = ((first & second) | (first & third) | (second & third)) << 1;
    return result;
  endfunction

  // row clear after reset
  logic [4:0] clear_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_row <= '0;
    end else if (clearing) begin
      clear_row <= clear_row + 1'b1;
      if (clear_row == 5'd31) begin
        clearing <= 1'b0;
      end
    end
  end

  // leader pick, round robin from the channel after the last leader
  logic [2:0] last_leader;
  logic [CHANNELS-1:0] after_last;
  logic [CHANNELS-1:0] later;
  logic [CHANNELS-1:0] leader;
  logic [CHANNELS-1:0] leader_group;
  logic [4:0] leader_row;

  assign after_last = {CHANNELS{1'b1}} << ({1'b0, last_leader} + 4'd1);

  assign later = candidate & after_last;
  assign leader = |later ? first_one(later) : first_one(candidate);

  always_comb begin
    leader_group = '0;
    leader_row = '0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (leader[channel]) begin
        leader_group = leader_group | same_group[channel];
        leader_row = leader_row | row[channel];
      end
    end
  end

  // pending table, entry 0 the oldest
  logic [PENDING-1:0] entry_valid;
  logic [PENDING-1:0][4:0] entry_row;
  logic [PENDING-1:0][SUM_BITS-1:0] entry_sum;

  // taken acknowledgments of the last cycle, then their sum on its way into the table
  logic record_valid;
  logic record_direct;
  logic [4:0] record_row;
  logic [CHANNELS-1:0] record_mask;
  logic table_valid;
  logic [4:0] table_row;
  logic [1:0][PIECES_SUM_BITS-1:0] table_sum;

  // operations in stage b read the memory, in stage c they add, compare and write back
  logic b_valid;
  logic b_access;
  logic b_write;
  logic b_target;
  logic b_arm;
  logic b_direct;
  logic [4:0] b_row;
  logic [SUM_BITS-1:0] b_value;
  logic c_valid;
  logic c_access;
  logic c_write;
  logic c_target;
  logic c_arm;
  logic [4:0] c_row;
  logic [SUM_BITS-1:0] c_value;
  logic [PIECES_SUM_BITS-1:0] c_extra;

  // notification queue, slot 0 the oldest
  logic [QUEUE-1:0] queue_valid;
  logic [QUEUE-1:0][4:0] queue_row;

  // A write may notify, so one is issued only while the queue keeps a slot for it and for each write ahead of it
  // in the pipeline. Reads never notify and pass.
  logic [1:0] writes_ahead;
  logic room;
  logic [1:0] table_ahead;
  logic table_room;
  logic direct_ok;
  logic accept;
  logic issue_access;
  logic issue_entry;
  logic issue_direct;
  logic issue;
  logic [4:0] issue_row;

  assign writes_ahead = 2'(b_valid && b_write) + 2'(c_valid && c_write);
  assign room = !queue_valid[2'(QUEUE - 1) - writes_ahead];

  // Sums still on their way into the table count as entries, so a taken acknowledgment always finds a place.
  assign table_ahead = 2'(record_valid && !record_direct) + 2'(table_valid);
  assign table_room = !entry_valid[2'(PENDING - 1) - table_ahead];

  assign issue_access = !clearing && access_valid && (room || !access_write);
  assign issue_entry = !clearing && !access_valid && room && entry_valid[0];

  // While an entry issues, the candidates stay in their buffers until the next cycle. Taken into the table they
  // would issue three cycles later and push the takes of that cycle into the table in turn, which can keep a busy
  // bank three cycles late long after the access or full queue that first filled the table.
  assign direct_ok = !clearing && !access_valid && room && !entry_valid[0];
  assign accept = !clearing && (direct_ok || (table_room && !issue_entry));
  assign take = candidate & leader_group & {CHANNELS{accept}};

  assign issue_direct = direct_ok && |candidate;
  assign issue = issue_access || issue_entry || issue_direct;
  assign access_issue = issue_access;

  always_comb begin
    if (issue_access) begin
      issue_row = access_row;
    end else if (issue_entry) begin
      issue_row = entry_row[0];
    end else begin
      issue_row = leader_row;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_leader <= '0;
      record_valid <= 1'b0;
      record_direct <= 1'b0;
      record_row <= '0;
      record_mask <= '0;
    end else begin
      record_valid <= |take;
      record_direct <= issue_direct;
      record_mask <= take;
      record_row <= leader_row;
      if (|take) begin
        last_leader <= encode(leader);
      end
    end
  end

  // The record's pieces are reduced to two operands in carry-save form, and the adder that takes them also adds
  // the count or the table entry, so that no carry chain runs in this cycle.
  logic [CHANNELS-1:0][PIECES_SUM_BITS-1:0] masked_pieces;
  logic [1:0][PIECES_SUM_BITS-1:0] first_left;
  logic [1:0][PIECES_SUM_BITS-1:0] first_right;
  logic [1:0][PIECES_SUM_BITS-1:0] second_left;
  logic [1:0][PIECES_SUM_BITS-1:0] second_right;
  logic [1:0][PIECES_SUM_BITS-1:0] third;
  logic [1:0][PIECES_SUM_BITS-1:0] pieces_sum;

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_mask
    assign masked_pieces[channel] = PIECES_SUM_BITS'(pieces_taken[channel] & {PIECE_BITS{record_mask[channel]}});
  end

  assign first_left = compress(masked_pieces[0], masked_pieces[1], masked_pieces[2]);
  assign first_right = compress(masked_pieces[3], masked_pieces[4], masked_pieces[5]);
  assign second_left = compress(first_left[0], first_left[1], first_right[0]);
  assign second_right = compress(first_right[1], masked_pieces[6], masked_pieces[7]);
  assign third = compress(second_left[0], second_left[1], second_right[0]);
  assign pieces_sum = compress(third[0], third[1], second_right[1]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_valid <= 1'b0;
      table_row <= '0;
      table_sum <= '0;
    end else begin
      table_valid <= record_valid && !record_direct;
      table_row <= record_row;
      table_sum <= pieces_sum;
    end
  end

  // Table update: shift out the issued entry, then merge the sum or append it. The sums are formed from the row
  // match alone, and the issue, which comes later, only chooses where they go. A sum that meets the entry issued
  // in this cycle starts a new entry.
  logic [PENDING-1:0] row_match;
  logic [PENDING-1:0] match;
  logic [SUM_BITS-1:0] matched_sum;
  logic [SUM_BITS-1:0] merged_sum;
  logic [SUM_BITS-1:0] fresh_sum;
  logic [PENDING-1:0] shifted_valid;
  logic [PENDING-1:0][4:0] shifted_row;
  logic [PENDING-1:0][SUM_BITS-1:0] shifted_sum;
  logic [PENDING-1:0] merge_here;
  logic [PENDING-1:0] append_here;

  for (genvar entry = 0; entry < PENDING; entry++) begin : g_match
    assign row_match[entry] = entry_valid[entry] && entry_row[entry] == table_row;
    if (entry == 0) begin : g_first
      assign match[entry] = table_valid && row_match[entry] && !issue_entry;
    end else begin : g_other
      assign match[entry] = table_valid && row_match[entry];
    end
  end

  always_comb begin
    matched_sum = '0;
    for (int entry = 0; entry < PENDING; entry++) begin
      if (row_match[entry]) begin
        matched_sum = matched_sum | entry_sum[entry];
      end
    end
  end

  assign merged_sum = matched_sum + SUM_BITS'(table_sum[0]) + SUM_BITS'(table_sum[1]);
  assign fresh_sum = SUM_BITS'(table_sum[0]) + SUM_BITS'(table_sum[1]);

  for (genvar entry = 0; entry < PENDING; entry++) begin : g_shift
    if (entry < PENDING - 1) begin : g_inner
      assign shifted_valid[entry] = issue_entry ? entry_valid[entry+1] : entry_valid[entry];
      assign shifted_row[entry] = issue_entry ? entry_row[entry+1] : entry_row[entry];
      assign shifted_sum[entry] = issue_entry ? entry_sum[entry+1] : entry_sum[entry];
      assign merge_here[entry] = issue_entry ? match[entry+1] : match[entry];
    end else begin : g_last
      assign shifted_valid[entry] = !issue_entry && entry_valid[entry];
      assign shifted_row[entry] = entry_row[entry];
      assign shifted_sum[entry] = entry_sum[entry];
      assign merge_here[entry] = !issue_entry && match[entry];
    end
    if (entry == 0) begin : g_append_first
      assign append_here[entry] = table_valid && !(|match) && !shifted_valid[entry];
    end else begin : g_append_next
      assign append_here[entry] = table_valid && !(|match) && !shifted_valid[entry] && shifted_valid[entry-1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_row <= '0;
      entry_sum <= '0;
    end else begin
      for (int entry = 0; entry < PENDING; entry++) begin
        entry_valid[entry] <= shifted_valid[entry] || append_here[entry];
        entry_row[entry] <= append_here[entry] ? table_row : shifted_row[entry];
        if (merge_here[entry]) begin
          entry_sum[entry] <= merged_sum;
        end else if (append_here[entry]) begin
          entry_sum[entry] <= fresh_sum;
        end else begin
          entry_sum[entry] <= shifted_sum[entry];
        end
      end
    end
  end

  // counter memory
  logic write_enable;
  logic [4:0] write_row;
  logic [ROW_BITS-1:0] write_data;
  logic [ROW_BITS-1:0] read_data;

  rsl_ram_32x46_2p u_ram (
    .clk     (clk),
    .wr_en   (write_enable),
    .wr_addr (write_row),
    .wr_data (write_data),
    .rd_en   (issue),
    .rd_addr (issue_row),
    .rd_data (read_data)
  );

  // stage b
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
      b_access <= 1'b0;
      b_write <= 1'b0;
      b_target <= 1'b0;
      b_arm <= 1'b0;
      b_direct <= 1'b0;
      b_row <= '0;
      b_value <= '0;
    end else begin
      b_valid <= issue;
      b_access <= issue_access;
      b_write <= !issue_access || access_write;
      b_target <= issue_access && access_target;
      b_arm <= access_arm;
      b_direct <= !issue_access && !issue_entry;
      b_row <= issue_row;
      b_value <= issue_access ? access_value : entry_sum[0];
    end
  end

  // The memory's read data is registered before any arithmetic. A row written at the edge that read it is taken
  // from the last write here, and a row that the operation in stage c is still computing is taken in stage c.
  logic [FIELD_BITS-1:0] last_write;
  logic [4:0] last_row;
  logic last_wrote;
  logic far;
  logic near;
  logic [FIELD_BITS-1:0] memory;

  assign far = last_wrote && last_row == b_row;
  assign near = c_valid && c_write && c_row == b_row;

  // While the rows are cleared, stage c holds zeros, so that what it writes back is zero and its data needs no
  // gate of its own.
  always_ff @(posedge clk) begin
    if (clearing) begin
      memory <= '0;
    end else begin
      memory <= far ? last_write : read_data[FIELD_BITS-1:0];
    end
  end

  // stage c, each field's source chosen one-hot and copied for fan-out
  logic [SELECT_COPIES-1:0] count_last;
  logic [SELECT_COPIES-1:0] count_memory;
  logic [SELECT_COPIES-1:0] target_value;
  logic [SELECT_COPIES-1:0] target_last;
  logic [SELECT_COPIES-1:0] target_memory;
  logic count_kept;
  logic target_set;

  // a count write starts from zero, a target write sets target and arm
  assign count_kept = !(b_access && b_write && !b_target);
  assign target_set = b_access && b_write && b_target;

  always_ff @(posedge clk) begin
    if (!rst_n || clearing) begin
      c_valid <= 1'b0;
      c_access <= 1'b0;
      c_write <= 1'b0;
      c_target <= 1'b0;
      c_arm <= 1'b0;
      c_row <= '0;
      c_value <= '0;
      c_extra <= '0;
      count_last <= '0;
      count_memory <= '1;
      target_value <= '0;
      target_last <= '0;
      target_memory <= '1;
    end else begin
      c_valid <= b_valid;
      c_access <= b_access;
      c_write <= b_write;
      c_target <= b_target;
      c_arm <= b_arm;
      c_row <= b_row;
      c_value <= b_direct ? SUM_BITS'(pieces_sum[0]) : b_value;
      c_extra <= b_direct ? pieces_sum[1] : '0;
      count_last <= {SELECT_COPIES{near && count_kept}};
      count_memory <= {SELECT_COPIES{!near && count_kept}};
      target_value <= {SELECT_COPIES{target_set}};
      target_last <= {SELECT_COPIES{near && !target_set}};
      target_memory <= {SELECT_COPIES{!near && !target_set}};
    end
  end

  // read-modify-write
  logic [COUNT_BITS-1:0] base;
  logic [COUNT_BITS-1:0] addend;
  logic [COUNT_BITS-1:0] target;
  logic armed;
  logic [COUNT_BITS:0] total;
  logic [COUNT_BITS+1:0] margin;
  logic reached;
  logic [FIELD_BITS-1:0] updated;
  logic writes;
  logic notify;

  for (genvar bit_index = 0; bit_index < COUNT_BITS; bit_index++) begin : g_field
    localparam int COPY = bit_index * SELECT_COPIES / COUNT_BITS;

    assign base[bit_index] = (count_last[COPY] && last_write[bit_index])
                             || (count_memory[COPY] && memory[bit_index]);
    assign target[bit_index] = (target_value[COPY] && c_value[bit_index])
                               || (target_last[COPY] && last_write[COUNT_BITS+bit_index])
                               || (target_memory[COPY] && memory[COUNT_BITS+bit_index]);
    assign addend[bit_index] = !target_value[COPY] && c_value[bit_index];
  end

  assign armed = (target_value[0] && c_arm) || (target_last[0] && last_write[ARMED_BIT])
                 || (target_memory[0] && memory[ARMED_BIT]);
  assign total = {1'b0, base} + {1'b0, addend} + (COUNT_BITS+1)'(c_extra);

  // compared beside the add: margin is total plus 2^22 minus target, read at bit 22 or 23 by the carry
  assign margin = {2'b00, base} + {2'b00, addend} + (COUNT_BITS+2)'(c_extra) + {2'b00, ~target} + (COUNT_BITS+2)'(1);
  assign reached = total[COUNT_BITS] ? margin[COUNT_BITS+1] : margin[COUNT_BITS];

  assign updated = {armed && !reached, target, total[COUNT_BITS-1:0]};
  assign writes = c_valid && c_write;
  assign notify = writes && armed && reached;

  assign write_enable = clearing || writes;
  assign write_row = clearing ? clear_row : c_row;
  assign write_data = {1'b0, updated};

  always_ff @(posedge clk) begin
    if (writes) begin
      last_write <= updated;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_row <= '0;
      last_wrote <= 1'b0;
    end else begin
      last_row <= c_row;
      last_wrote <= writes;
    end
  end

  // access result, registered by the caller
  assign access_done = c_valid && c_access;

  always_comb begin
    access_rdata = '0;
    if (c_valid && c_access && !c_write) begin
      if (c_target) begin
        access_rdata = {armed, 9'd0, target};
      end else begin
        access_rdata = {10'd0, base};
      end
    end
  end

  // notification queue, packed from slot 0: a row goes into the first free slot every cycle and the late notify
  // only sets that slot's valid bit
  // ntf_ready comes late through the pop, so the queue's next state is made for both outcomes, [0] without a pop and
  // [1] with one, and the pop chooses last
  logic [1:0][QUEUE-1:0] kept_valid;
  logic [1:0][QUEUE-1:0][4:0] kept_row;
  logic [1:0][QUEUE-1:0] next_valid;
  logic [1:0][QUEUE-1:0][4:0] next_row;

  assign kept_valid[0] = queue_valid;
  assign kept_row[0] = queue_row;
  assign kept_valid[1] = {1'b0, queue_valid[QUEUE-1:1]};
  assign kept_row[1] = {5'd0, queue_row[QUEUE-1:1]};

  always_comb begin
    for (int pop = 0; pop < 2; pop++) begin
      for (int slot = 0; slot < QUEUE; slot++) begin
        next_row[pop][slot] = kept_row[pop][slot];
        if (slot == 0) begin
          if (!kept_valid[pop][slot]) begin
            next_row[pop][slot] = c_row;
          end
          next_valid[pop][slot] = kept_valid[pop][slot] || notify;
        end else begin
          if (kept_valid[pop][slot-1] && !kept_valid[pop][slot]) begin
            next_row[pop][slot] = c_row;
          end
          next_valid[pop][slot] = kept_valid[pop][slot] || (kept_valid[pop][slot-1] && notify);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid <= '0;
      queue_row <= '0;
    end else begin
      queue_valid <= notify_pop ? next_valid[1] : next_valid[0];
      queue_row <= notify_pop ? next_row[1] : next_row[0];
    end
  end

  assign notify_valid = queue_valid[0];
  assign notify_row = queue_row[0];

endmodule
