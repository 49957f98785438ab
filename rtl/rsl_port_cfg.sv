module rsl_port_cfg
  import rsl_pkg::*;
(
  input  logic                    clk_free,
  input  logic                    clk,
  input  logic                    rst_n,

  // access from the top
  input  logic                    cfg_valid,
  input  logic                    cfg_write,
  input  logic                    cfg_drop,
  input  logic [SEGMENT_BITS-1:0] cfg_index,
  input  logic [63:0]             cfg_wdata,
  output logic                    cfg_done,
  output logic [63:0]             cfg_rdata,

  // segment table
  output logic                    tbl_req,
  output logic                    tbl_write,
  output logic [SEGMENT_BITS-1:0] tbl_index,
  output logic [63:0]             tbl_wdata,
  input  logic                    tbl_done,
  input  logic [63:0]             tbl_rdata,

  input  logic                    drop,
  output logic                    busy
);

  logic        request;
  logic        request_write;
  logic        request_drop;
  logic        start;
  logic [31:0] drop_count;

  // access capture
  always_ff @(posedge clk_free) begin
    if (!rst_n) begin
      request <= 1'b0;
      request_write <= 1'b0;
      request_drop <= 1'b0;
    end else if (cfg_valid) begin
      request <= 1'b1;
      request_write <= cfg_write;
      request_drop <= cfg_drop;
    end else if (cfg_done) begin
      request <= 1'b0;
    end
  end

  always_ff @(posedge clk_free) begin
    if (cfg_valid) begin
      tbl_index <= cfg_index;
      tbl_wdata <= cfg_wdata;
    end
  end

  assign tbl_write = request_write;

  // the request register runs on the free clock and clears only after cfg_done has been seen, so a new
  // access may start only once cfg_done is low again.
  assign start = request && !tbl_req && !cfg_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tbl_req <= 1'b0;
      cfg_done <= 1'b0;
    end else begin
      cfg_done <= (start && request_drop) || tbl_done;
      if (start && !request_drop) begin
        tbl_req <= 1'b1;
      end else if (tbl_done) begin
        tbl_req <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start && request_drop) begin
      cfg_rdata <= {32'b0, drop_count};
    end else if (tbl_done) begin
      cfg_rdata <= tbl_rdata;
    end
  end

  // drop counter
  // a drop in the cycle of a clearing write is counted after the clear, so no drop is lost.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_count <= '0;
    end else if (start && request_drop && request_write) begin
      drop_count <= {31'b0, drop};
    end else if (drop && !(&drop_count)) begin
      drop_count <= drop_count + 32'd1;
    end
  end

  assign busy = request || tbl_req || cfg_done;

endmodule
