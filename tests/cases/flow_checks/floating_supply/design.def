VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN case_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
ROW ROW_0 CoreSite 20160 22680 N DO 100 BY 1 STEP 480 0 ;
COMPONENTS 2 ;
- joined sg13g2_inv_1 + PLACED ( 30240 22680 ) N ;
- loose sg13g2_inv_1 + PLACED ( 40320 22680 ) N ;
END COMPONENTS
SPECIALNETS 2 ;
- VDD ( joined VDD ) + USE POWER ;
- VSS ( joined VSS ) ( loose VSS ) + USE GROUND ;
END SPECIALNETS
END DESIGN
