VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dla_pair ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 900000 900000 ) ;
ROW ROW_0 CoreSite 7680 7560 N DO 1800 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 7680 11340 FS DO 1800 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 7680 888660 N DO 1800 BY 1 STEP 480 0 ;
COMPONENTS 4 ;
    - lane0 RM_IHPSG13_2P_256x16_c2_bm_bist + FIXED ( 7680 755690 ) N ;
    - lane1 RM_IHPSG13_2P_256x16_c2_bm_bist + FIXED ( 7680 600000 ) N ;
    - flop0 sg13g2_sdfrbpq_1 + PLACED ( 430080 700000 ) N ;
    - flop1 sg13g2_sdfrbpq_1 + PLACED ( 600000 20000 ) N ;
END COMPONENTS
PINS 3 ;
    - link_sample[0] + NET link_sample[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 899640 500000 ) W ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 300000 360 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 310000 360 ) N ;
END PINS
NETS 3 ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop0 SCD ) + USE SIGNAL ;
    - chain_0 ( flop0 Q ) ( flop1 D ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( flop1 Q ) + USE SIGNAL ;
END NETS
END DESIGN
