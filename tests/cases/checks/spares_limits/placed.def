VERSION 5.8 ;
DESIGN dla_pair ;
UNITS DISTANCE MICRONS 1000 ;

COMPONENTS 3 ;
    - spare_00_tielo_0 sg13g2_tielo + FIXED ( 100000 100000 ) N ;
    - spare_00_inv_1_0 sg13g2_inv_1 + FIXED ( 101920 100000 ) N ;
    - spare_00_inv_1_1 sg13g2_inv_1 + FIXED ( 103360 100000 ) N ;
END COMPONENTS

END DESIGN
