VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN channel_sample ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 80000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1071 BY 290 STEP 54 270 ;
COMPONENTS 5 ;
    - memory_low fakeregfile_64x64 + FIXED ( 1080 1080 ) FN ;
    - memory_high fakeregfile_64x64 + FIXED ( 1080 41080 ) FN ;
    - memory_east fakeregfile_64x64 + FIXED ( 50554 1080 ) N ;
    - buffer_0 BUFx2_ASAP7_75t_R + PLACED ( 20000 30000 ) N ;
    - buffer_1 BUFx2_ASAP7_75t_R + PLACED ( 20000 30270 ) FS ;
END COMPONENTS
END DESIGN
