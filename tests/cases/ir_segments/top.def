VERSION 5.8 ;
DESIGN tiny_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;
COMPONENTS 2 ;
    - u_a tiny_block + FIXED ( 40000 0 ) N ;
    - u_b tiny_block + FIXED ( 120000 0 ) N ;
END COMPONENTS
PINS 1 ;
    - VDD_SW + NET VDD_SW + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal2 ( -5000 -5000 ) ( 5000 5000 )
        + FIXED ( 5000 5000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD_SW ( PIN VDD_SW ) ( * VDD_SW ) + USE POWER
      + ROUTED TopMetal2 10000 + SHAPE STRIPE ( 0 5000 ) ( 140000 5000 )
      NEW TopMetal1 0 + SHAPE STRIPE ( 50000 5000 ) TopVia2EWNS
      NEW TopMetal1 0 + SHAPE STRIPE ( 130000 5000 ) TopVia2EWNS ;
END SPECIALNETS
END DESIGN
