VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gated ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 15 ;
    - u_unit.u_keep_tmr_a/_1_ sg13g2_inv_1 + PLACED ( 10080 7560 ) N ;
    - u_unit.u_keep_tmr_a/_2_ sg13g2_xor2_1 + PLACED ( 12000 7560 ) N ;
    - u_unit.u_keep_tmr_a/u_gate.u_cell sg13g2_slgcp_1 + PLACED ( 16320 7560 ) N ;
    - clkbuf_0_u_unit_u_keep_tmr_a_gated sg13g2_buf_8 + PLACED ( 24960 7560 ) N ;
    - u_unit.u_keep_tmr_a/q$_DFF_PN0_ sg13g2_dfrbpq_1 + PLACED ( 31680 7560 ) N ;
    - u_unit.u_keep_tmr_b/_1_ sg13g2_inv_1 + PLACED ( 10080 30240 ) N ;
    - u_unit.u_keep_tmr_b/_2_ sg13g2_xor2_1 + PLACED ( 12000 30240 ) N ;
    - u_unit.u_keep_tmr_b/u_gate.u_cell sg13g2_slgcp_1 + PLACED ( 16320 30240 ) N ;
    - clkbuf_0_u_unit_u_keep_tmr_b_gated sg13g2_buf_8 + PLACED ( 24960 30240 ) N ;
    - u_unit.u_keep_tmr_b/q$_DFF_PN0_ sg13g2_dfrbpq_1 + PLACED ( 31680 30240 ) N ;
    - u_unit.u_keep_tmr_c/_1_ sg13g2_inv_1 + PLACED ( 10080 60480 ) N ;
    - u_unit.u_keep_tmr_c/_2_ sg13g2_xor2_1 + PLACED ( 12000 60480 ) N ;
    - u_unit.u_keep_tmr_c/u_gate.u_cell sg13g2_slgcp_1 + PLACED ( 16320 60480 ) N ;
    - clkbuf_0_u_unit_u_keep_tmr_c_gated sg13g2_buf_8 + PLACED ( 24960 60480 ) N ;
    - u_unit.u_keep_tmr_c/q$_DFF_PN0_ sg13g2_dfrbpq_1 + PLACED ( 31680 60480 ) N ;
END COMPONENTS
END DESIGN
