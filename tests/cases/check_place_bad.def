VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vsq_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 80000 40000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1442 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 38610 FS DO 1442 BY 1 STEP 54 0 ;
TRACKS Y 12 DO 833 STEP 48 LAYER M4 ;
COMPONENTS 5 ;
    - u_legal fakeregfile_64x64 + FIXED ( 10000 4800 ) N ;
    - u_overlap fakeregfile_64x64 + FIXED ( 14000 4800 ) N ;
    - u_off_grid fakeregfile_64x64 + FIXED ( 30000 4810 ) N ;
    - u_outside fakeregfile_64x64 + FIXED ( 75000 4800 ) N ;
    - u_flop SDFHx1_ASAP7_75t_L + PLACED ( 2160 1080 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 20004 ) N ;
    - d_in + NET d_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 20100 ) N ;
    - q_out + NET q_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 20196 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD + USE POWER ;
END SPECIALNETS
NETS 3 ;
    - clk ( PIN clk ) ( u_flop CLK ) + USE SIGNAL ;
    - d_in ( PIN d_in ) ( u_flop D ) ( u_flop SE ) ( u_flop SI ) + USE SIGNAL ;
    - q_out ( PIN q_out ) ( u_flop QN ) + USE SIGNAL ;
END NETS
END DESIGN
