VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rsl_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 422334 329856 ) ;
ROW ROW_0 asap7sc7p5t 60000 1080 N DO 6000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 60000 1350 FS DO 6000 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 150120 N DO 80 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
    - u_port0 rsl_port + FIXED ( 5184 132288 ) N ;
    - u_port1 rsl_port + FIXED ( 109440 132288 ) N ;
    - u_port2 rsl_port + FIXED ( 213696 140000 ) N ;
    - u_port3 rsl_port + FIXED ( 317952 132288 ) FN ;
    - u_cmpl.g_bank\[0\].u_bank.u_ram.u_mem fakeregfile_32x46 + FIXED ( 1080 1080 ) FN ;
    - u_cmpl.g_bank\[4\].u_bank.u_ram.u_mem fakeregfile_32x46 + FIXED ( 46116 1080 ) FN ;
    - u_wch0.g_slice\[0\].head_slice\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 60000 1350 ) FS ;
END COMPONENTS
PINS 5 ;
    - lnk0_flit_data[0] + NET lnk0_flit_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 72 )
        + PLACED ( 29676 329856 ) N ;
    - lnk1_flit_data[0] + NET lnk1_flit_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 72 )
        + PLACED ( 134932 329856 ) N ;
    - wch0_valid + NET wch0_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 0 ) ( 9 72 )
        + PLACED ( 121232 0 ) N ;
    - wch0_ready + NET wch0_ready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 72 )
        + PLACED ( 74796 0 ) N ;
    - wch1_ready + NET wch1_ready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 72 )
        + PLACED ( 120732 0 ) N ;
END PINS
NETS 2 ;
    - lnk0_flit_data[0] ( PIN lnk0_flit_data[0] ) ( u_port0 lnk_flit_data[0] ) + USE SIGNAL ;
    - lnk1_flit_data[0] ( PIN lnk1_flit_data[0] ) ( u_port1 lnk_flit_data[0] ) + USE SIGNAL ;
END NETS
END DESIGN
