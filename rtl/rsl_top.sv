module rsl_top
  import rsl_pkg::*;
(
  // link 0
  input  logic                      lnk0_clk_full,
  input  logic                      lnk0_clk_half,
  input  logic                      lnk0_rst_n,
  input  logic                      lnk0_rate_half,
  input  logic                      lnk0_flit_valid,
  input  logic                      lnk0_flit_head,
  input  logic [FLIT_BITS-1:0]      lnk0_flit_data,
  output logic                      lnk0_credit,
  output logic                      lnk0_credit_ready,
  output logic                      lnk0_credit_half,

  // link 1
  input  logic                      lnk1_clk_full,
  input  logic                      lnk1_clk_half,
  input  logic                      lnk1_rst_n,
  input  logic                      lnk1_rate_half,
  input  logic                      lnk1_flit_valid,
  input  logic                      lnk1_flit_head,
  input  logic [FLIT_BITS-1:0]      lnk1_flit_data,
  output logic                      lnk1_credit,
  output logic                      lnk1_credit_ready,
  output logic                      lnk1_credit_half,

  // link 2
  input  logic                      lnk2_clk_full,
  input  logic                      lnk2_clk_half,
  input  logic                      lnk2_rst_n,
  input  logic                      lnk2_rate_half,
  input  logic                      lnk2_flit_valid,
  input  logic                      lnk2_flit_head,
  input  logic [FLIT_BITS-1:0]      lnk2_flit_data,
  output logic                      lnk2_credit,
  output logic                      lnk2_credit_ready,
  output logic                      lnk2_credit_half,

  // link 3
  input  logic                      lnk3_clk_full,
  input  logic                      lnk3_clk_half,
  input  logic                      lnk3_rst_n,
  input  logic                      lnk3_rate_half,
  input  logic                      lnk3_flit_valid,
  input  logic                      lnk3_flit_head,
  input  logic [FLIT_BITS-1:0]      lnk3_flit_data,
  output logic                      lnk3_credit,
  output logic                      lnk3_credit_ready,
  output logic                      lnk3_credit_half,

  // write channel 0
  output logic                      wch0_valid,
  output logic [LINE_ADDR_BITS-1:0] wch0_addr,
  output logic [GROUP_BITS-1:0]     wch0_group,
  output logic [FLIT_BITS-1:0]      wch0_data,
  output logic [LINE_BYTES-1:0]     wch0_be,
  input  logic                      wch0_ready,
  input  logic                      wch0_ack,

  // write channel 1
  output logic                      wch1_valid,
  output logic [LINE_ADDR_BITS-1:0] wch1_addr,
  output logic [GROUP_BITS-1:0]     wch1_group,
  output logic [FLIT_BITS-1:0]      wch1_data,
  output logic [LINE_BYTES-1:0]     wch1_be,
  input  logic                      wch1_ready,
  input  logic                      wch1_ack,

  // write channel 2
  output logic                      wch2_valid,
  output logic [LINE_ADDR_BITS-1:0] wch2_addr,
  output logic [GROUP_BITS-1:0]     wch2_group,
  output logic [FLIT_BITS-1:0]      wch2_data,
  output logic [LINE_BYTES-1:0]     wch2_be,
  input  logic                      wch2_ready,
  input  logic                      wch2_ack,

  // write channel 3
  output logic                      wch3_valid,
  output logic [LINE_ADDR_BITS-1:0] wch3_addr,
  output logic [GROUP_BITS-1:0]     wch3_group,
  output logic [FLIT_BITS-1:0]      wch3_data,
  output logic [LINE_BYTES-1:0]     wch3_be,
  input  logic                      wch3_ready,
  input  logic                      wch3_ack,

  // write channel 4
  output logic                      wch4_valid,
  output logic [LINE_ADDR_BITS-1:0] wch4_addr,
  output logic [GROUP_BITS-1:0]     wch4_group,
  output logic [FLIT_BITS-1:0]      wch4_data,
  output logic [LINE_BYTES-1:0]     wch4_be,
  input  logic                      wch4_ready,
  input  logic                      wch4_ack,

  // write channel 5
  output logic                      wch5_valid,
  output logic [LINE_ADDR_BITS-1:0] wch5_addr,
  output logic [GROUP_BITS-1:0]     wch5_group,
  output logic [FLIT_BITS-1:0]      wch5_data,
  output logic [LINE_BYTES-1:0]     wch5_be,
  input  logic                      wch5_ready,
  input  logic                      wch5_ack,

  // write channel 6
  output logic                      wch6_valid,
  output logic [LINE_ADDR_BITS-1:0] wch6_addr,
  output logic [GROUP_BITS-1:0]     wch6_group,
  output logic [FLIT_BITS-1:0]      wch6_data,
  output logic [LINE_BYTES-1:0]     wch6_be,
  input  logic                      wch6_ready,
  input  logic                      wch6_ack,

  // write channel 7
  output logic                      wch7_valid,
  output logic [LINE_ADDR_BITS-1:0] wch7_addr,
  output logic [GROUP_BITS-1:0]     wch7_group,
  output logic [FLIT_BITS-1:0]      wch7_data,
  output logic [LINE_BYTES-1:0]     wch7_be,
  input  logic                      wch7_ready,
  input  logic                      wch7_ack,

  // notifications
  output logic                      ntf_valid,
  output logic [GROUP_BITS-1:0]     ntf_group,
  input  logic                      ntf_ready,

  // ahb-lite
  input  logic                      ahb_hsel,
  input  logic [31:0]               ahb_haddr,
  input  logic [1:0]                ahb_htrans,
  input  logic                      ahb_hwrite,
  input  logic [2:0]                ahb_hsize,
  input  logic [2:0]                ahb_hburst,
  input  logic [3:0]                ahb_hprot,
  input  logic                      ahb_hready,
  input  logic [31:0]               ahb_hwdata,
  output logic [31:0]               ahb_hrdata,
  output logic                      ahb_hreadyout,
  output logic                      ahb_hresp,

  // clocks and resets
  input  logic                      core_clk,
  input  logic                      core_rst_n,
  input  logic                      fab_clk,
  input  logic                      fab_rst_n,

  // scan
  input  logic                      scan_clk,
  input  logic                      scan_en,
  input  logic                      test_mode,
  input  logic [SCAN_CHAINS-1:0]    scan_in,
  output logic [SCAN_CHAINS-1:0]    scan_out
);

endmodule
