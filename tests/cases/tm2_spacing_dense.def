VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tm2_dense ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
SPECIALNETS 1 ;
    - VSS + USE GROUND
      + ROUTED TopMetal2 90000 + SHAPE STRIPE ( 0 50000 ) ( 90000 50000 ) ;
END SPECIALNETS
END DESIGN
