VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN case_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 400000 ) ;
ROW ROW_0 CoreSite 20160 22680 N DO 1000 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 20160 26460 FS DO 1000 BY 1 STEP 480 0 ;
COMPONENTS 2 ;
- u_turned RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 100320 30240 ) E ;
- u_upright RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 560160 30240 ) N ;
END COMPONENTS
END DESIGN
