module scan_levels(core_clk, data_in, data_out, scan_en, scan_in, scan_out);
  input core_clk;
  input [1:0] data_in;
  output [1:0] data_out;
  input scan_en;
  input [0:0] scan_in;
  output [0:0] scan_out;
  wire core_tree;
  wire \top_stage[0]_q ;
  wire \top_stage[1]_q ;
  wire out_of_partition;
  wire from_partition;
  wire partition_data;
  wire unused_scan_out;

  BUFx4_ASAP7_75t_R clock_buffer (
    .A(core_clk),
    .Y(core_tree)
  );

  SDFHx1_ASAP7_75t_R \top_stage[0]$_DFF_P_  (
    .CLK(core_tree),
    .D(data_in[0]),
    .SE(scan_en),
    .SI(scan_in[0]),
    .QN(\top_stage[0]_q )
  );
  rsl_port u_part (
    .core_clk(core_tree),
    .scan_clk(core_tree),
    .scan_en(scan_en),
    .test_mode(scan_en),
    .data_in(data_in[1]),
    .data_out(partition_data),
    .scan_in({1'b0, \top_stage[0]_q }),
    .scan_out({unused_scan_out, out_of_partition})
  );
  DLLx1_ASAP7_75t_R lockup_out_of_partition (
    .CLK(core_tree),
    .D(out_of_partition),
    .Q(from_partition)
  );
  SDFHx1_ASAP7_75t_R \top_stage[1]$_DFF_P_  (
    .CLK(core_tree),
    .D(partition_data),
    .SE(scan_en),
    .SI(from_partition),
    .QN(\top_stage[1]_q )
  );

  assign data_out = { \top_stage[1]_q , \top_stage[0]_q  };
  assign scan_out[0] = \top_stage[1]_q ;
endmodule
