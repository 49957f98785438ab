VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rsl_port ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100224 198180 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1816 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 1816 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 100980 N DO 1816 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 196830 FS DO 1816 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - u_ingress.g_bank[0].u_ram.u_mem fakeregfile_64x64 + FIXED ( 30000 100980 ) N ;
    - u_capture.data_q[0]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 39000 101250 ) FS ;
    - u_capture.data_q[1]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 50004 1080 ) N ;
    - PHY_EDGE_ROW_0_Left_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 1080 ) N ;
END COMPONENTS
PINS 3 ;
    - lnk_clk_full + NET lnk_clk_full + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 0 ) ( 9 72 )
        + PLACED ( 50013 0 ) N ;
    - ln_data[0] + NET ln_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 0 ) ( 16 128 )
        + PLACED ( 2016 0 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 72 12 )
        + PLACED ( 0 20028 ) N ;
END PINS
END DESIGN
