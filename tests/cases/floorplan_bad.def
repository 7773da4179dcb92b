VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vsq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 40000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_139 asap7sc7p5t 1080 38610 FS DO 2180 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - u_coal.u_col0.u_mem fakeregfile_64x64 + FIXED ( 112000 5000 ) N ;
    - u_coal.u_col1.u_mem fakeregfile_64x64 + FIXED ( 20000 5000 ) FN ;
    - u_flop SDFHx1_ASAP7_75t_L + PLACED ( 50000 20000 ) N ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -150 -12 ) ( 150 12 ) + PLACED ( 0 35000 ) N ;
    - dp_valid + NET dp_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -150 ) ( 12 150 ) + PLACED ( 30000 0 ) N ;
    - l1_valid + NET l1_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -150 ) ( 12 150 ) + PLACED ( 115000 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -150 -12 ) ( 150 12 ) + PLACED ( 0 10000 ) N ;
END PINS
NETS 1 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_flop SI ) ;
END NETS
END DESIGN
