VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN xtc_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1320000 1000000 ) ;
ROW ROW_0 CoreSite 10080 11340 N DO 2708 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 980340 FS DO 2708 BY 1 STEP 480 0 ;
COMPONENTS 4 ;
    - u_bank0.u_macro RM_IHPSG13_1P_2048x64_c2_bm_bist + FIXED ( 10080 300000 ) E ;
    - u_bank1.u_macro RM_IHPSG13_1P_2048x64_c2_bm_bist + FIXED ( 500000 11340 ) N ;
    - flop_a sg13g2_sdfrbpq_1 + PLACED ( 1000000 400000 ) N ;
    - flop_b sg13g2_sdfrbpq_1 + PLACED ( 795000 11340 ) N ;
END COMPONENTS
PINS 5 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 0 ) ( 100 720 )
        + PLACED ( 1000000 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 0 ) ( 100 720 )
        + PLACED ( 1100000 0 ) N ;
    - scan_out[0] + NET q_b + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -720 ) ( 100 0 )
        + PLACED ( 1100000 1000000 ) S ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal6 ( -100 0 ) ( 100 720 )
        + PLACED ( 300000 0 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 0 ) ( 100 720 )
        + PLACED ( 1200000 0 ) N ;
END PINS
NETS 5 ;
    - core_clk ( PIN core_clk ) ( flop_a CLK ) ( flop_b CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_a SCD ) + USE SIGNAL ;
    - q_a ( flop_a Q ) ( flop_b SCD ) + USE SIGNAL ;
    - q_b ( flop_b Q ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) + USE SIGNAL ;
END NETS
END DESIGN
