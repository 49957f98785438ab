module rsl_port
  import rsl_pkg::*;
#(
  parameter int WCB_ENTRIES = 12
) (
  // link
  input  logic                        lnk_clk_full,
  input  logic                        lnk_clk_half,
  input  logic                        lnk_rst_n,
  input  logic                        lnk_rate_half,
  input  logic                        lnk_flit_valid,
  input  logic                        lnk_flit_head,
  input  logic [FLIT_BITS-1:0]        lnk_flit_data,
  output logic                        lnk_credit,
  output logic                        lnk_credit_ready,
  output logic                        lnk_credit_half,

  // core clock and reset
  input  logic                        core_clk,
  input  logic                        core_rst_n,

  // lines to the write channels
  input  logic [2:0]                  ln_slot,
  output logic                        ln_req_valid,
  output logic [2:0]                  ln_req_bank,
  output logic                        ln_valid,
  output logic [LINE_ADDR_BITS-1:0]   ln_addr,
  output logic [GROUP_BITS-1:0]       ln_group,
  output logic [FLIT_BITS-1:0]        ln_data,
  output logic [LINE_BYTES-1:0]       ln_be,
  output logic [PIECE_BITS-1:0]       ln_pieces,
  input  logic                        ln_grant,

  // configuration
  input  logic                        cfg_valid,
  input  logic                        cfg_write,
  input  logic                        cfg_drop,
  input  logic [7:0]                  cfg_index,
  input  logic [63:0]                 cfg_wdata,
  output logic                        cfg_done,
  output logic [63:0]                 cfg_rdata,

  // scan
  input  logic                        scan_clk,
  input  logic                        scan_en,
  input  logic                        test_mode,
  input  logic [PORT_SCAN_CHAINS-1:0] scan_in,
  output logic [PORT_SCAN_CHAINS-1:0] scan_out
);

endmodule
