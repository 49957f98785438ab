module rsl_cfg_bus
  import rsl_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // handshake from the fabric clock
  input  logic                    req,
  input  logic [13:2]             req_addr,
  input  logic                    req_write,
  input  logic [31:0]             req_wdata,
  output logic                    ack,
  output logic [31:0]             ack_rdata,
  output logic                    ack_error,
  output logic                    core_ready,

  // segment tables and drop counters of the partitions
  output logic [PORTS-1:0]        cfg_valid,
  output logic                    cfg_write,
  output logic                    cfg_drop,
  output logic [7:0]              cfg_index,
  output logic [63:0]             cfg_wdata,
  input  logic [PORTS-1:0]        cfg_done,
  input  logic [PORTS-1:0][63:0]  cfg_rdata,

  // group counters
  output logic                    access_valid,
  output logic                    access_write,
  output logic                    access_target,
  output logic [GROUP_BITS-1:0]   access_group,
  output logic [COUNT_BITS-1:0]   access_wdata,
  output logic                    access_arm,
  input  logic                    access_done,
  input  logic [31:0]             access_rdata,
  input  logic                    clearing
);

  localparam int BLOCK_CYCLES = 300;

  typedef enum logic [1:0] {
    IDLE,
    DECODE,
    WAIT,
    HOLD
  } state_t;

  logic req_sync;

  rsl_sync2 u_sync (
    .clk (clk),
    .d   (req),
    .q   (req_sync)
  );

  // accesses are refused until the tables are cleared after reset
  logic [8:0] block_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_count <= '0;
      core_ready <= 1'b0;
    end else begin
      if (block_count != 9'(BLOCK_CYCLES)) begin
        block_count <= block_count + 1'b1;
      end
      core_ready <= block_count == 9'(BLOCK_CYCLES) && !clearing;
    end
  end

  // captured access
  logic [13:2] addr;
  logic write;
  logic [31:0] wdata;
  logic segment;
  logic group;
  logic drop;
  logic [1:0] port;
  logic upper;

  assign segment = !addr[13];
  assign group = addr[13:11] == 3'b100;
  assign drop = addr[13:4] == 10'h300;
  assign port = drop ? addr[3:2] : addr[12:11];
  assign upper = addr[2];

  // The partitions answer from across the die, so their done pulses and the selected half of their read data
  // are registered on this side before use.
  logic [PORTS-1:0] port_select;
  logic high_half;
  logic [PORTS-1:0] port_done;
  logic [PORTS-1:0][31:0] port_rdata;
  logic [31:0] port_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_done <= '0;
    end else begin
      port_done <= cfg_done;
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < PORTS; index++) begin
      port_rdata[index] <= high_half ? cfg_rdata[index][63:32] : cfg_rdata[index][31:0];
    end
  end

  always_comb begin
    port_word = '0;
    for (int index = 0; index < PORTS; index++) begin
      if (port_select[index]) begin
        port_word = port_word | port_rdata[index];
      end
    end
  end

  // the request must be seen low once after reset, and again if it falls during an access
  state_t state;
  logic seen_low;
  logic [31:0] staging;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      seen_low <= 1'b0;
      ack <= 1'b0;
      ack_rdata <= '0;
      ack_error <= 1'b0;
      staging <= '0;
      port_select <= '0;
      high_half <= 1'b0;
      cfg_valid <= '0;
      cfg_write <= 1'b0;
      cfg_drop <= 1'b0;
      cfg_index <= '0;
      cfg_wdata <= '0;
      access_valid <= 1'b0;
      access_write <= 1'b0;
      access_target <= 1'b0;
      access_group <= '0;
      access_wdata <= '0;
      access_arm <= 1'b0;
      addr <= '0;
      write <= 1'b0;
      wdata <= '0;
    end else begin
      cfg_valid <= '0;
      access_valid <= 1'b0;
      if (!req_sync) begin
        seen_low <= 1'b1;
      end

      case (state)
        IDLE: begin
          if (req_sync && seen_low) begin
            seen_low <= 1'b0;
            addr <= req_addr;
            write <= req_write;
            wdata <= req_wdata;
            state <= DECODE;
          end
        end
        DECODE: begin
          ack_rdata <= '0;
          ack_error <= 1'b0;
          port_select <= '0;
          if (!core_ready || !(segment || group || drop)) begin
            ack_error <= 1'b1;
            state <= HOLD;
          end else if (segment && write && !upper) begin
            staging <= wdata;
            state <= HOLD;
          end else if (group) begin
            access_valid <= 1'b1;
            access_write <= write;
            access_target <= upper;
            access_group <= addr[10:3];
            access_wdata <= wdata[COUNT_BITS-1:0];
            access_arm <= wdata[31];
            state <= WAIT;
          end else begin
            port_select <= PORTS'(1) << port;
            high_half <= upper && !drop;
            cfg_valid <= PORTS'(1) << port;
            cfg_write <= write;
            cfg_drop <= drop;
            cfg_index <= addr[10:3];
            cfg_wdata <= {wdata, staging};
            state <= WAIT;
          end
        end
        WAIT: begin
          if (access_done) begin
            ack_rdata <= access_rdata;
            state <= HOLD;
          end else if (|(port_done & port_select)) begin
            ack_rdata <= port_word;
            state <= HOLD;
          end
        end
        HOLD: begin
          // a request withdrawn during the access gets no acknowledgment
          if (seen_low || !req_sync) begin
            ack <= 1'b0;
            state <= IDLE;
          end else begin
            ack <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
