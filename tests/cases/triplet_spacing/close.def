VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN close ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 7 ;
    - u_unit.u_keep_tmr_a/_1_ sg13g2_inv_1 + PLACED ( 10080 7560 ) N ;
    - u_unit.u_keep_tmr_a/q$_DFF_PN0_ sg13g2_dfrbpq_1 + PLACED ( 11520 7560 ) N ;
    - u_unit.u_keep_tmr_b/_1_ sg13g2_inv_1 + PLACED ( 10080 16340 ) N ;
    - u_unit.u_keep_tmr_b/q$_DFF_PN0_ sg13g2_dfrbpq_1 + PLACED ( 11520 16340 ) N ;
    - u_unit.u_keep_tmr_c/_1_ sg13g2_inv_1 + PLACED ( 10080 60480 ) N ;
    - u_unit.u_keep_tmr_c/q$_DFF_PN0_ sg13g2_dfrbpq_1 + PLACED ( 11520 60480 ) N ;
    - fill_1 sg13g2_fill_1 + PLACED ( 40000 60480 ) N ;
END COMPONENTS
END DESIGN
