VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 60000 ) ;
COMPONENTS 6 ;
    - r_a sg13g2_sdfrbpq_1 + PLACED ( 10000 10000 ) N ;
    - r_b sg13g2_sdfrbpq_1 + PLACED ( 50000 10000 ) N ;
    - g_1 sg13g2_and2_1 + PLACED ( 30000 10000 ) N ;
    - tie_a sg13g2_tiehi + PLACED ( 12000 20000 ) N ;
    - tie_b sg13g2_tiehi + PLACED ( 52000 20000 ) N ;
    - leaf sg13g2_buf_4 + PLACED ( 30000 30000 ) N ;
END COMPONENTS
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - in_a + NET in_a + DIRECTION INPUT + USE SIGNAL ;
    - in_b + NET in_b + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL ;
    - out_y + NET out_y + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 11 ;
    - clk ( PIN clk ) ( leaf A ) + USE SIGNAL ;
    - clknet_leaf ( leaf X ) ( r_a CLK ) ( r_b CLK ) + USE CLOCK ;
    - in_a ( PIN in_a ) ( r_a D ) + USE SIGNAL ;
    - in_b ( PIN in_b ) ( g_1 B ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( r_a SCE ) ( r_b SCE ) + USE SIGNAL ;
    - scan_in ( PIN scan_in ) ( r_a SCD ) + USE SIGNAL ;
    - q_a ( r_a Q ) ( g_1 A ) ( r_b SCD ) + USE SIGNAL ;
    - n_1 ( g_1 X ) ( r_b D ) + USE SIGNAL ;
    - out_y ( PIN out_y ) ( r_b Q ) + USE SIGNAL ;
    - high_a ( tie_a L_HI ) ( r_a RESET_B ) + USE SIGNAL ;
    - high_b ( tie_b L_HI ) ( r_b RESET_B ) + USE SIGNAL ;
END NETS
END DESIGN
