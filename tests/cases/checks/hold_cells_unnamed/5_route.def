VERSION 5.8 ;
DESIGN dla_top ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 2 ;
    - hold12 sg13g2_buf_1 + PLACED ( 0 0 ) N ;
    - mystery_cell sg13g2_buf_1 + PLACED ( 960 0 ) N ;
END COMPONENTS
END DESIGN
