VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN case_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100800 18900 ) ;
ROW ROW_0 CoreSite 4800 3780 N DO 190 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 4800 7560 FS DO 190 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 4800 11340 N DO 190 BY 1 STEP 480 0 ;
COMPONENTS 1 ;
- u_placed sg13g2_inv_1 + PLACED ( 9600 3780 ) N ;
END COMPONENTS
BLOCKAGES 1 ;
- PLACEMENT RECT ( 48000 7560 ) ( 60000 11340 ) ;
END BLOCKAGES
END DESIGN
