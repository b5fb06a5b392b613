VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN splice_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20160 15120 ) ;
VIAS 2 ;
    - via_grid + VIARULE via1Array + CUTSIZE 190 190  + LAYERS Metal1 Via1 Metal2  + CUTSPACING 220 220  + ENCLOSURE 50 125 5 50  + ROWCOL 1 2  ;
    - via_wide + VIARULE via1Array + CUTSIZE 190 190  + LAYERS Metal1 Via1 Metal2  + CUTSPACING 220 220  + ENCLOSURE 50 125 5 50  + ROWCOL 2 1  ;
END VIAS
COMPONENTS 3 ;
    - first sg13g2_inv_1 + PLACED ( 1920 3780 ) N ;
    - second sg13g2_inv_1 + PLACED ( 5760 3780 ) N ;
    - third sg13g2_buf_1 + PLACED ( 9600 3780 ) N ;
END COMPONENTS
NETS 3 ;
    - held ( first Y ) ( second A ) + USE SIGNAL
      + ROUTED Metal2 ( 2400 4200 ) ( 6240 * )
      NEW Metal1 ( 2400 4200 ) Via1_XY
      NEW Metal1 ( 6240 4200 ) Via1_XY ;
    - changed\[0\] ( second Y ) ( third A ) + USE SIGNAL
      + ROUTED Metal3 ( 6720 5040 ) ( 10080 * )
      NEW Metal2 ( 6720 5040 ) Via2_YX
      NEW Metal2 ( 10080 5040 ) Via2_YX
      NEW Metal1 ( 6720 5040 ) via_wide
      NEW Metal1 ( 10080 5040 ) Via1_XY ;
    - other ( third X ) + USE SIGNAL ;
END NETS
END DESIGN
