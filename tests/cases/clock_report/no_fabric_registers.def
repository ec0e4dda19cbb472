VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN no_fabric_registers ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 40000 ) ;
ROW ROW_0 CoreSite 10080 7560 N DO 83 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 11340 FS DO 83 BY 1 STEP 480 0 ;
COMPONENTS 3 ;
    - first sg13g2_dfrbpq_1 + PLACED ( 10080 7560 ) N ;
    - second sg13g2_dfrbpq_1 + PLACED ( 24000 7560 ) N ;
    - fabric_buffer sg13g2_buf_1 + PLACED ( 10080 11340 ) FS ;
END COMPONENTS
PINS 5 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal2 ( -70 0 ) ( 70 140 ) + PLACED ( 5040 0 ) N ;
    - clk_fabric + NET clk_fabric + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal2 ( -70 0 ) ( 70 140 ) + PLACED ( 15040 0 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal2 ( -70 0 ) ( 70 140 ) + PLACED ( 25040 0 ) N ;
    - d + NET d + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal2 ( -70 0 ) ( 70 140 ) + PLACED ( 35040 0 ) N ;
    - q + NET q + DIRECTION OUTPUT + USE SIGNAL
      + LAYER Metal2 ( -70 0 ) ( 70 140 ) + PLACED ( 45040 0 ) N ;
END PINS
NETS 6 ;
    - clk_core ( PIN clk_core ) ( first CLK ) ( second CLK ) + USE SIGNAL ;
    - clk_fabric ( PIN clk_fabric ) ( fabric_buffer A ) + USE SIGNAL ;
    - rst_n ( PIN rst_n ) ( first RESET_B ) ( second RESET_B ) + USE SIGNAL ;
    - d ( PIN d ) ( first D ) + USE SIGNAL ;
    - middle ( first Q ) ( second D ) + USE SIGNAL ;
    - q ( PIN q ) ( second Q ) ( fabric_buffer X ) + USE SIGNAL ;
END NETS
END DESIGN
