VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN joined ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 8 ;
    - u_unit.u_keep_tmr_a/_1_ sg13g2_nand2_1 + PLACED ( 10080 7560 ) N ;
    - u_unit.u_keep_tmr_a/q$_DFF_PN0_ sg13g2_dfrbpq_1 + PLACED ( 11520 7560 ) N ;
    - u_unit.u_keep_tmr_a/fanout9 sg13g2_buf_1 + PLACED ( 80640 83160 ) N ;
    - _5_ sg13g2_inv_1 + PLACED ( 60480 83160 ) N ;
    - u_unit.u_keep_tmr_b/_1_ sg13g2_nand2_1 + PLACED ( 10080 30240 ) N ;
    - u_unit.u_keep_tmr_b/q$_DFF_PN0_ sg13g2_dfrbpq_1 + PLACED ( 11520 30240 ) N ;
    - u_unit.u_keep_tmr_c/_1_ sg13g2_nand2_1 + PLACED ( 10080 52920 ) N ;
    - u_unit.u_keep_tmr_c/q$_DFF_PN0_ sg13g2_dfrbpq_1 + PLACED ( 11520 52920 ) N ;
END COMPONENTS
END DESIGN
