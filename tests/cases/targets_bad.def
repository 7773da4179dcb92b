VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vsq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 50000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1811 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 1811 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 48600 N DO 1811 BY 1 STEP 54 0 ;
TRACKS X 16 DO 1562 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 781 STEP 64 LAYER M7 ;
COMPONENTS 4 ;
    - u_bank fakeregfile_64x64 + FIXED ( 88000 10000 ) N ;
    - u_fast0 INVx1_ASAP7_75t_SL + PLACED ( 2160 1080 ) N ;
    - u_fast1 INVx1_ASAP7_75t_SL + PLACED ( 2592 1080 ) N ;
    - u_slow INVx1_ASAP7_75t_L + PLACED ( 3024 1080 ) N ;
END COMPONENTS
PINS 3 ;
    - dp_valid + NET dp_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 40000 0 ) N ;
    - sd_ready + NET sd_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 95000 50000 ) N ;
    - rt_valid + NET rt_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 25000 ) N ;
END PINS
END DESIGN
