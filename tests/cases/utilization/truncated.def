VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN truncated ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 40000 ) ;
ROW ROW_0 CoreSite 10080 7560 N DO 83 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 11340 FS DO 83 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 10080 15120 N DO 83 BY 1 STEP 480 0 ;
COMPONENTS 4 ;
    - _1_ sg13g2_inv_1 + PLACED ( 10080 7560 ) N ;
    - _2_ sg13g2_nand2_1 + PLACED ( 11520 7560 ) N ;
    - _3_ sg13g2_dfrbpq_1 + PLA
