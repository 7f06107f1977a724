VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ntt_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 120000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 2177 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 118650 FS DO 2177 BY 1 STEP 54 0 ;
COMPONENTS 11 ;
    - u_bank_a fakeram_256x64 + FIXED ( 1080 76920 ) N ;
    - u_bank_b fakeram_256x64 + FIXED ( 20800 76920 ) N ;
    - u_table0 fakeram_256x64 + FIXED ( 40520 76920 ) N ;
    - u_table1 fakeram_256x64 + FIXED ( 60240 100000 ) E ;
    - u_table2 fakeram_256x64 + FIXED ( 79960 76920 ) N ;
    - u_table3 fakeram_256x64 + FIXED ( 1080 30000 ) FN ;
    - u_first fakeram_256x64 + FIXED ( 1080 30000 ) FN ;
    - u_near BUFx2_ASAP7_75t_L + PLACED ( 18500 80000 ) N ;
    - u_flop0 SDFHx1_ASAP7_75t_L + PLACED ( 60000 20000 ) N ;
    - u_flop1 SDFHx1_ASAP7_75t_L + PLACED ( 70000 20000 ) N ;
    - u_tie TIELOx1_ASAP7_75t_L + PLACED ( 80000 20000 ) N ;
END COMPONENTS
PINS 5 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 120 ) + PLACED ( 110000 60 ) N ;
    - clk_test + NET clk_test + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 120 ) + PLACED ( 112000 60 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 120 ) + PLACED ( 114000 60 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -60 -12 ) ( 60 12 ) + PLACED ( 119940 5000 ) N ;
    - tx_valid + NET tx_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -120 ) ( 12 0 ) + PLACED ( 60000 120000 ) N ;
END PINS
NETS 6 ;
    - clk_core ( PIN clk_core ) ( u_flop0 CLK ) ;
    - clk_test ( PIN clk_test ) ( u_flop1 CLK ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_flop0 SI ) ;
    - chain_0_1 ( u_flop0 QN ) ( u_flop1 SI ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_flop1 QN ) ;
    - tx_valid ( PIN tx_valid ) ( u_tie L ) ;
END NETS
END DESIGN
