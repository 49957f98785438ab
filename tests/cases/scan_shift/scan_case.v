module scan_case(core_clk, scan_clk, scan_en, test_mode, data_in, data_out, scan_in, scan_out);
  input core_clk;
  input scan_clk;
  input scan_en;
  input test_mode;
  input data_in;
  output data_out;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire test_mode_n;
  wire clock_free;
  wire clock_gated;
  wire clock_late;
  wire \a0_q ;
  wire \a1_q ;
  wire \a2_q ;
  wire \b0_q ;
  wire \b1_q ;
  wire enable;

  INVx2_ASAP7_75t_L \u_test.u_inv  (
    .A(test_mode),
    .Y(test_mode_n)
  );
  AO22x2_ASAP7_75t_L \u_test.u_mux  (
    .A1(core_clk),
    .A2(test_mode_n),
    .B1(scan_clk),
    .B2(test_mode),
    .Y(clock_free)
  );
  ICGx2_ASAP7_75t_L \u_gate.u_icg  (
    .CLK(clock_free),
    .ENA(enable),
    .SE(scan_en),
    .GCLK(clock_gated)
  );
  BUFx4_ASAP7_75t_SL clock_buffer (
    .A(clock_gated),
    .Y(clock_late)
  );
  NAND2xp5_ASAP7_75t_R enable_logic (
    .A(\a2_q ),
    .B(data_in),
    .Y(enable)
  );

  SDFHx1_ASAP7_75t_R \a0$_DFF_P_  (
    .CLK(clock_free),
    .D(data_in),
    .SE(scan_en),
    .SI(scan_in[0]),
    .QN(\a0_q )
  );
  SDFHx1_ASAP7_75t_R \a1$_DFF_P_  (
    .CLK(clock_late),
    .D(\a0_q ),
    .SE(scan_en),
    .SI(\a0_q ),
    .QN(\a1_q )
  );
  SDFHx2_ASAP7_75t_R \a2$_DFF_P_  (
    .CLK(clock_free),
    .D(\a1_q ),
    .SE(scan_en),
    .SI(\a1_q ),
    .QN(\a2_q )
  );
  SDFHx1_ASAP7_75t_R \b0$_DFF_P_  (
    .CLK(clock_gated),
    .D(\a2_q ),
    .SE(scan_en),
    .SI(scan_in[1]),
    .QN(\b0_q )
  );
  SDFHx1_ASAP7_75t_R \b1$_DFF_P_  (
    .CLK(clock_late),
    .D(\b0_q ),
    .SE(scan_en),
    .SI(\b0_q ),
    .QN(\b1_q )
  );

  assign data_out = \b1_q ;
  assign scan_out[0] = \a2_q ;
  assign scan_out[1] = \b1_q ;
endmodule
