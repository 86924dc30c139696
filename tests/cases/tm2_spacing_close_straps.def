VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tm2_close ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 300000 200000 ) ;
PINS 1 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal2 ( -5000 -5000 ) ( 5000 5000 )
        + FIXED ( 5000 50000 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED TopMetal2 10000 + SHAPE STRIPE ( 0 50000 ) ( 300000 50000 )
      NEW TopMetal2 10000 + SHAPE STRIPE ( 0 120000 ) ( 300000 120000 ) ;
    - VSS + USE GROUND
      + ROUTED TopMetal2 10000 + SHAPE STRIPE ( 20000 64000 ) ( 200000 64000 )
      NEW TopMetal2 4000 + SHAPE STRIPE ( 0 100000 ) ( 300000 100000 )
      NEW TopMetal2 4000 + SHAPE STRIPE ( 0 93000 ) ( 300000 93000 )
      NEW TopMetal2 10000 + SHAPE STRIPE ( 100000 150000 ) ( 140000 150000 ) ;
END SPECIALNETS
END DESIGN
