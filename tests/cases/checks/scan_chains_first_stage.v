module scan_sample(core_clk, fab_clk, enable, data_in, data_out, scan_en, scan_in, scan_out);
  input core_clk;
  input fab_clk;
  input enable;
  input [1:0] data_in;
  output [1:0] data_out;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire core_gated;
  wire core_tree;
  wire scan_en_tree;
  wire scan_in_buffered;
  wire \core_stage[0]_q ;
  wire \core_stage[1]_q ;
  wire \core_stage[2]_q ;
  wire core_held;
  wire core_sum;
  wire \fab_stage[0]_q ;
  wire \fab_stage[1]_q ;
  wire fab_sum;

  BUFx2_ASAP7_75t_R input_scan (
    .A(scan_in[0]),
    .Y(scan_in_buffered)
  );
  BUFx4_ASAP7_75t_R scan_en_buffer (
    .A(scan_en),
    .Y(scan_en_tree)
  );
  ICGx1_ASAP7_75t_R \u_core_gate.u_icg  (
    .CLK(core_clk),
    .ENA(enable),
    .SE(scan_en_tree),
    .GCLK(core_gated)
  );
  BUFx4_ASAP7_75t_R clock_buffer (
    .A(core_gated),
    .Y(core_tree)
  );

  SDFHx1_ASAP7_75t_R \core_stage[0]$_DFF_P_  (
    .CLK(core_tree),
    .D(data_in[0]),
    .SE(scan_en_tree),
    .SI(scan_in_buffered),
    .QN(\core_stage[0]_q )
  );
  HB1xp67_ASAP7_75t_R hold_buffer (
    .A(\core_stage[0]_q ),
    .Y(core_held)
  );
  SDFHx1_ASAP7_75t_R \core_stage[1]$_DFF_P_  (
    .CLK(core_tree),
    .D(\core_stage[0]_q ),
    .SE(scan_en_tree),
    .SI(core_held),
    .QN(\core_stage[1]_q )
  );
  NAND2xp5_ASAP7_75t_R core_logic (
    .A(\core_stage[0]_q ),
    .B(\core_stage[1]_q ),
    .Y(core_sum)
  );
  SDFHx1_ASAP7_75t_SL \core_stage[2]$_DFF_P_  (
    .CLK(core_tree),
    .D(core_sum),
    .SE(scan_en_tree),
    .SI(\core_stage[1]_q ),
    .QN(\core_stage[2]_q )
  );
  BUFx2_ASAP7_75t_R output_scan (
    .A(\core_stage[2]_q ),
    .Y(scan_out[0])
  );

  SDFHx1_ASAP7_75t_R \fab_stage[0]$_DFF_P_  (
    .CLK(fab_clk),
    .D(data_in[1]),
    .SE(scan_en),
    .SI(scan_in[1]),
    .QN(\fab_stage[0]_q )
  );
  XOR2xp5_ASAP7_75t_R fab_logic (
    .A(\fab_stage[0]_q ),
    .B(data_in[0]),
    .Y(fab_sum)
  );
  SDFHx1_ASAP7_75t_R \u_fab_sync.stage1$_DFF_P_  (
    .CLK(fab_clk),
    .D(fab_sum),
    .SE(scan_en),
    .SI(\fab_stage[0]_q ),
    .QN(\fab_stage[1]_q )
  );

  assign data_out = { \fab_stage[1]_q , \core_stage[2]_q  };
  assign scan_out[1] = \fab_stage[1]_q ;
endmodule
