module rsl_ahb (
  input  logic        clk,
  input  logic        rst_n,

  // ahb-lite slave
  input  logic        hsel,
  input  logic [13:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic        hready,
  input  logic [31:0] hwdata,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  // handshake to the core clock
  output logic        req,
  output logic [13:2] req_addr,
  output logic        req_write,
  output logic [31:0] req_wdata,
  input  logic        ack,
  input  logic [31:0] ack_rdata,
  input  logic        ack_error,
  input  logic        core_ready
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    ERROR_FIRST,
    ERROR_LAST
  } phase_t;

  logic ack_sync;
  logic ready_sync;

  rsl_sync2 #(.WIDTH(2)) u_sync (
    .clk (clk),
    .d   ({ack, core_ready}),
    .q   ({ack_sync, ready_sync})
  );

  // address phase
  logic start;
  logic mapped;
  logic refused;
  logic early;
  logic early_held;
  logic early_refused;
  logic ready_out;

  assign start = hsel && hready && htrans[1];
  assign mapped = !haddr[13] || haddr[13:11] == 3'b100 || haddr[13:4] == 10'h300;
  assign refused = hsize != 3'b010 || haddr[1:0] != 2'b00 || !mapped || !ready_sync;

  // A transfer can arrive in the two cycles after the fabric reset is released, while the synchronized reset
  // still holds this side. It is recorded without a reset, waited on, and served once the reset has gone.
  always_ff @(posedge clk) begin
    early <= !rst_n && start;
    early_held <= !rst_n && early;
    if (!rst_n && start) begin
      early_refused <= refused;
    end
  end

  assign hreadyout = ready_out && !early && !early_held;

  // data phase
  phase_t phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= IDLE;
      ready_out <= 1'b1;
      hresp <= 1'b0;
      hrdata <= '0;
      req <= 1'b0;
    end else begin
      case (phase)
        IDLE,
        ERROR_LAST: begin
          hresp <= 1'b0;
          ready_out <= 1'b1;
          phase <= IDLE;
          if (start || early || early_held) begin
            ready_out <= 1'b0;
            if (start ? refused : early_refused) begin
              hresp <= 1'b1;
              phase <= ERROR_FIRST;
            end else begin
              phase <= WAIT;
            end
          end
        end
        WAIT: begin
          if (!ready_sync) begin
            // the core went into reset: abandon the access and withdraw the request
            req <= 1'b0;
            hresp <= 1'b1;
            phase <= ERROR_FIRST;
          end else if (req && ack_sync) begin
            req <= 1'b0;
            hrdata <= ack_error ? '0 : ack_rdata;
            if (ack_error) begin
              hresp <= 1'b1;
              phase <= ERROR_FIRST;
            end else begin
              ready_out <= 1'b1;
              phase <= IDLE;
            end
          end else if (!req && !ack_sync) begin
            req <= 1'b1;
          end
        end
        ERROR_FIRST: begin
          ready_out <= 1'b1;
          phase <= ERROR_LAST;
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  // request fields, held while the request is up and kept through a reset of this side
  always_ff @(posedge clk) begin
    if (start && phase != WAIT && phase != ERROR_FIRST) begin
      req_addr <= haddr[13:2];
      req_write <= hwrite;
    end
    if (rst_n && phase == WAIT && !req && !ack_sync) begin
      req_wdata <= hwdata;
    end
  end

endmodule
