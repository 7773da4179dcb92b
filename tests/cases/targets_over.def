VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vsq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 235440 117720 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 4320 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 4320 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 116370 FS DO 4320 BY 1 STEP 54 0 ;
TRACKS X 16 DO 3678 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 1839 STEP 64 LAYER M7 ;
COMPONENTS 2 ;
    - u_bank fakeregfile_64x64 + FIXED ( 60000 30000 ) N ;
    - u_cell INVx1_ASAP7_75t_L + PLACED ( 2160 1080 ) N ;
END COMPONENTS
PINS 14 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -150 -12 ) ( 150 12 )
        + FIXED ( 150 58860 ) N ;
    - cmp_valid + NET cmp_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -150 -12 ) ( 150 12 )
        + FIXED ( 150 74508 ) N ;
    - dp_valid + NET dp_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -150 ) ( 12 150 )
        + FIXED ( 97836 117570 ) N ;
    - l1_valid + NET l1_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -150 ) ( 12 150 )
        + FIXED ( 1356 150 ) N ;
    - lq0_valid + NET lq0_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -150 ) ( 12 150 )
        + FIXED ( 185484 150 ) N ;
    - lq1_valid + NET lq1_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -150 ) ( 12 150 )
        + FIXED ( 198252 150 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -150 -12 ) ( 150 12 )
        + FIXED ( 150 56220 ) N ;
    - rt_valid + NET rt_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -150 -12 ) ( 150 12 )
        + FIXED ( 150 61452 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -150 -12 ) ( 150 12 )
        + FIXED ( 150 14748 ) N ;
    - sd_data[0] + NET sd_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -150 ) ( 12 150 )
        + FIXED ( 5436 117570 ) N ;
    - tlb_req_valid + NET tlb_req_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -150 -12 ) ( 150 12 )
        + FIXED ( 235290 24012 ) N ;
    - tlb_req_ready + NET tlb_req_ready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -150 -12 ) ( 150 12 )
        + FIXED ( 235290 24972 ) N ;
    - tlb_req_vpn[0] + NET tlb_req_vpn[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -150 -12 ) ( 150 12 )
        + FIXED ( 235290 25980 ) N ;
    - tlb_req_vpn[1] + NET tlb_req_vpn[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -150 -12 ) ( 150 12 )
        + FIXED ( 235290 26940 ) N ;
END PINS
BLOCKAGES 4 ;
    - LAYER M7 RECT ( 16000 0 ) ( 36480 117720 ) ;
    - LAYER M7 RECT ( 76000 0 ) ( 96480 117720 ) ;
    - LAYER M7 RECT ( 136000 0 ) ( 156480 117720 ) ;
    - LAYER M7 RECT ( 196000 0 ) ( 216480 117720 ) ;
END BLOCKAGES
END DESIGN
