VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 30000 ) ;
COMPONENTS 4 ;
    - driver sg13g2_inv_1 + PLACED ( 4800 3780 ) N ;
    - load sg13g2_inv_1 + PLACED ( 19200 3780 ) N ;
    - far sg13g2_inv_1 + PLACED ( 19680 22680 ) N ;
    - spare_i001_nand0 sg13g2_nand2_1 + PLACED ( 9600 7560 ) FS ;
END COMPONENTS
SPECIALNETS 1 ;
    - VDD + USE POWER
      + ROUTED Metal5 2000 ( 10000 0 ) ( 10000 30000 )
      NEW TopMetal1 1640 ( 0 15000 ) ( 40000 15000 ) ;
END SPECIALNETS
NETS 4 ;
    - near ( driver Y ) ( load A ) ( spare_i001_nand0 A ) + USE SIGNAL
      + ROUTED Metal2 ( 5280 4200 ) ( * 5460 )
      NEW Metal3 ( 5280 5460 ) ( 19680 * )
      NEW Metal2 ( 19680 4200 ) ( * 5460 )
      NEW Metal2 ( 10080 5460 ) ( * 8400 )
      NEW Metal1 ( 5280 4200 ) Via1_XY
      NEW Metal2 ( 5280 5460 ) Via2_YX
      NEW Metal2 ( 10080 5460 ) Via2_YX
      NEW Metal2 ( 19680 5460 ) Via2_YX
      NEW Metal1 ( 10080 8400 ) Via1_XY
      NEW Metal1 ( 19680 4200 ) Via1_XY ;
    - long ( load Y ) ( far A ) + USE SIGNAL
      + ROUTED Metal2 ( 20160 4200 ) ( * 6300 )
      NEW Metal4 ( 20160 6300 ) ( * 23100 )
      NEW Metal5 ( 20640 8400 ) ( * 21000 )
      NEW Metal2 ( 20160 6300 ) Via2_YX
      NEW Metal3 ( 20160 6300 ) Via3_XY
      NEW Metal4 ( 20640 8400 ) Via4_YX
      NEW Metal4 ( 20640 21000 ) Via4_YX
      NEW Metal1 ( 20160 4200 ) Via1_XY ;
    - far_out ( far Y ) + USE SIGNAL ;
    - spare_i001_tie_lo0 ( spare_i001_nand0 B ) + USE SIGNAL
      + ROUTED Metal1 ( 10560 8400 ) Via1_XY ;
END NETS
END DESIGN
