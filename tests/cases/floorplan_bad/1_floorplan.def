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
    - flop0 sg13g2_sdfrbpq_1 ;
    - flop1 sg13g2_sdfrbpq_1 ;
END COMPONENTS
END DESIGN
