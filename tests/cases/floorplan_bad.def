VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rau ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 244320 164320 ) ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 4444 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 2700 N DO 4444 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - g_table[0].u_cmpl.u_macro fakeregfile_64x64 + FIXED ( 14160 2160 ) FS ;
    - g_table[0].u_btab.u_macro fakeregfile_64x64 + FIXED ( 60000 40000 ) N ;
    - flop_a SDFHx1_ASAP7_75t_L + PLACED ( 15000 2430 ) N ;
    - flop_b SDFHx1_ASAP7_75t_L + PLACED ( 100000 2430 ) N ;
END COMPONENTS
PINS 4 ;
    - lsu_req_valid + NET lsu_req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 244278 15372 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M8 ( -12 -42 ) ( 12 42 )
        + PLACED ( 20004 42 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 30004 42 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 40004 42 ) N ;
END PINS
NETS 4 ;
    - core_clk ( PIN core_clk ) ( flop_a CLK ) ( flop_b CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_a SI ) + USE SIGNAL ;
    - chain_a ( flop_a QN ) ( flop_b SI ) ( flop_b D ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
