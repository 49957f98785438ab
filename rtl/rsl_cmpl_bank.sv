module rsl_cmpl_bank
  import rsl_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,

  // acknowledgments presented by the channels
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
  localparam int SUM_BITS = COUNT_BITS;
  localparam int ROW_BITS = 2 * COUNT_BITS + 2;
  localparam int ARMED_BIT = 2 * COUNT_BITS;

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
  logic accept;

  // pending table, entry 0 is the oldest
  logic [PENDING-1:0] entry_valid;
  logic [PENDING-1:0][4:0] entry_row;
  logic [PENDING-1:0][SUM_BITS-1:0] entry_sum;

  // taken acknowledgments of the last cycle
  logic record_valid;
  logic [4:0] record_row;
  logic [CHANNELS-1:0] record_mask;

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

  // take only while the table keeps a slot for the record now held, so no record ever waits; the table is packed
  assign accept = !clearing && !entry_valid[PENDING-1] && !(entry_valid[PENDING-2] && record_valid);
  assign take = candidate & leader_group & {CHANNELS{accept}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_leader <= '0;
      record_valid <= 1'b0;
      record_row <= '0;
      record_mask <= '0;
    end else begin
      record_valid <= |take;
      record_mask <= take;
      record_row <= leader_row;
      if (|take) begin
        last_leader <= encode(leader);
      end
    end
  end

  // issue: register access first, then the oldest entry, then the record itself
  logic operation_valid;
  logic operation_access;
  logic operation_write;
  logic operation_target;
  logic [4:0] operation_row;
  logic [SUM_BITS-1:0] operation_value;
  logic operation_arm;
  logic operation_forward;
  logic operation_writes;
  logic [1:0] queue_valid;
  logic room;
  logic issue_access;
  logic issue_entry;
  logic issue_record;
  logic issue;
  logic [4:0] issue_row;

  // A write may notify, so one is issued only while the queue keeps a slot for it and for the write ahead of it.
  // Reads never notify and pass.
  assign operation_writes = operation_valid && operation_write;
  assign room = !queue_valid[0] || (!queue_valid[1] && !operation_writes);
  assign issue_access = !clearing && access_valid && (room || !access_write);
  assign issue_entry = !clearing && !access_valid && room && entry_valid[0];
  assign issue_record = !clearing && !access_valid && room && !entry_valid[0] && record_valid;
  assign issue = issue_access || issue_entry || issue_record;
  assign access_issue = issue_access;

  always_comb begin
    if (issue_access) begin
      issue_row = access_row;
    end else if (issue_entry) begin
      issue_row = entry_row[0];
    end else begin
      issue_row = record_row;
    end
  end

  // table update: shift out the issued entry, then merge the record or append it. The record is matched
  // against the table as it stands, so the issue only removes entry 0 from the match and the sum starts early.
  logic [PENDING-1:0] shifted_valid;
  logic [PENDING-1:0][4:0] shifted_row;
  logic [PENDING-1:0][SUM_BITS-1:0] shifted_sum;
  logic [PENDING-1:0] match;
  logic [PENDING-1:0] merge_here;
  logic [PENDING-1:0] append_here;
  logic [SUM_BITS-1:0] matched_sum;
  logic [SUM_BITS-1:0] record_sum;
  logic place;

  for (genvar entry = 0; entry < PENDING; entry++) begin : g_shift
    if (entry == 0) begin : g_first
      assign match[entry] = entry_valid[entry] && entry_row[entry] == record_row && !issue_entry;
    end else begin : g_other
      assign match[entry] = entry_valid[entry] && entry_row[entry] == record_row;
    end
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
      assign append_here[entry] = !shifted_valid[entry];
    end else begin : g_append_next
      assign append_here[entry] = !shifted_valid[entry] && shifted_valid[entry-1];
    end
  end

  always_comb begin
    matched_sum = '0;
    for (int entry = 0; entry < PENDING; entry++) begin
      if (match[entry]) begin
        matched_sum = matched_sum | entry_sum[entry];
      end
    end
  end

  // pieces alone for a direct issue, one multi-operand sum with the matched entry for a merge
  logic [CHANNELS-1:0][PIECE_BITS-1:0] masked_pieces;
  logic [PIECE_BITS+2:0] pieces_sum;

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_mask
    assign masked_pieces[channel] = pieces_taken[channel] & {PIECE_BITS{record_mask[channel]}};
  end

  always_comb begin
    pieces_sum = '0;
    record_sum = matched_sum;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      pieces_sum = pieces_sum + (PIECE_BITS+3)'(masked_pieces[channel]);
      record_sum = record_sum + SUM_BITS'(masked_pieces[channel]);
    end
  end

  assign place = record_valid && !issue_record;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_row <= '0;
      entry_sum <= '0;
    end else begin
      for (int entry = 0; entry < PENDING; entry++) begin
        entry_valid[entry] <= shifted_valid[entry];
        entry_row[entry] <= shifted_row[entry];
        entry_sum[entry] <= shifted_sum[entry];
        if (place && merge_here[entry]) begin
          entry_sum[entry] <= record_sum;
        end
        if (place && !(|match) && append_here[entry]) begin
          entry_valid[entry] <= 1'b1;
          entry_row[entry] <= record_row;
          entry_sum[entry] <= record_sum;
        end
      end
    end
  end

  // counter memory
  logic write_enable;
  logic [4:0] write_row;
  logic [ROW_BITS-1:0] write_data;
  logic [ROW_BITS-1:0] read_data;
  logic [ROW_BITS-1:0] updated;

  rsl_ram_32x46_2p u_ram (
    .clk     (clk),
    .wr_en   (write_enable),
    .wr_addr (write_row),
    .wr_data (write_data),
    .rd_en   (issue),
    .rd_addr (issue_row),
    .rd_data (read_data)
  );

  // operation register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operation_valid <= 1'b0;
      operation_access <= 1'b0;
      operation_write <= 1'b0;
      operation_target <= 1'b0;
      operation_row <= '0;
      operation_value <= '0;
      operation_arm <= 1'b0;
      operation_forward <= 1'b0;
    end else begin
      operation_valid <= issue;
      operation_access <= issue_access;
      operation_write <= !issue_access || access_write;
      operation_target <= issue_access && access_target;
      operation_row <= issue_row;
      operation_forward <= operation_writes && operation_row == issue_row;
      operation_arm <= access_arm;
      if (issue_access) begin
        operation_value <= access_value;
      end else if (issue_entry) begin
        operation_value <= entry_sum[0];
      end else begin
        operation_value <= SUM_BITS'(pieces_sum);
      end
    end
  end

  // read-modify-write, built from the memory and from the last write side by side so that the forward choice
  // comes after the adders and off the memory's read path
  function automatic logic [ROW_BITS:0] modify(input logic [ROW_BITS-1:0] old, input logic access,
                                               input logic target_write, input logic [SUM_BITS-1:0] value,
                                               input logic arm);
    logic [COUNT_BITS-1:0] base;
    logic [COUNT_BITS-1:0] addend;
    logic [COUNT_BITS-1:0] target;
    logic armed;
    logic [COUNT_BITS:0] total;
    logic [COUNT_BITS+1:0] margin;
    logic reached;
    base = (access && !target_write) ? '0 : old[COUNT_BITS-1:0];
    addend = (access && target_write) ? '0 : value;
    target = (access && target_write) ? value : old[2*COUNT_BITS-1:COUNT_BITS];
    armed = (access && target_write) ? arm : old[ARMED_BIT];
    total = {1'b0, base} + {1'b0, addend};
    // compared in parallel with the add: margin is total plus 2^22 minus target, read at bit 22 or 23 by the carry
    margin = {2'b00, base} + {2'b00, addend} + {2'b00, ~target} + (COUNT_BITS+2)'(1);
    reached = total[COUNT_BITS] ? margin[COUNT_BITS+1] : margin[COUNT_BITS];
    return {armed && reached, 1'b0, armed && !reached, target, total[COUNT_BITS-1:0]};
  endfunction

  logic [ROW_BITS-1:0] last_write;
  logic [ROW_BITS-1:0] current;
  logic [ROW_BITS:0] from_memory;
  logic [ROW_BITS:0] from_last;
  logic row_reached;
  logic notify;

  assign current = operation_forward ? last_write : read_data;
  assign from_memory = modify(read_data, operation_access, operation_target, operation_value, operation_arm);
  assign from_last = modify(last_write, operation_access, operation_target, operation_value, operation_arm);
  assign {row_reached, updated} = operation_forward ? from_last : from_memory;
  assign notify = operation_writes && row_reached;

  assign write_enable = clearing || operation_writes;
  assign write_row = clearing ? clear_row : operation_row;
  assign write_data = clearing ? '0 : updated;

  always_ff @(posedge clk) begin
    if (operation_writes) begin
      last_write <= updated;
    end
  end

  // access result
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_done <= 1'b0;
      access_rdata <= '0;
    end else begin
      access_done <= operation_valid && operation_access;
      access_rdata <= '0;
      if (operation_valid && operation_access && !operation_write) begin
        if (operation_target) begin
          access_rdata <= {current[ARMED_BIT], 9'd0, current[2*COUNT_BITS-1:COUNT_BITS]};
        end else begin
          access_rdata <= {10'd0, current[COUNT_BITS-1:0]};
        end
      end
    end
  end

  // notification queue of two rows, packed from slot 0; a row goes into the first free slot every cycle and the
  // late notify only sets that slot's valid bit
  logic [1:0][4:0] queue_row;
  logic [1:0] kept_valid;

  assign kept_valid = notify_pop ? {1'b0, queue_valid[1]} : queue_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid <= '0;
      queue_row <= '0;
    end else begin
      if (notify_pop) begin
        queue_row[0] <= queue_row[1];
      end
      if (!kept_valid[0]) begin
        queue_row[0] <= operation_row;
      end
      if (kept_valid[0] && !kept_valid[1]) begin
        queue_row[1] <= operation_row;
      end
      queue_valid[0] <= kept_valid[0] || notify;
      queue_valid[1] <= kept_valid[1] || (kept_valid[0] && notify);
    end
  end

  assign notify_valid = queue_valid[0];
  assign notify_row = queue_row[0];

endmodule
