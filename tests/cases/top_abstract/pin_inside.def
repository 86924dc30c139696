VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pin_inside ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 300000 200000 ) ;
PINS 3 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal2 ( -10000 -6500 ) ( 10000 6500 )
        + FIXED ( 10000 50000 ) N ;
    - smp_clk + NET smp_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -200 -1000 ) ( 200 1000 )
        + FIXED ( 100000 1000 ) N ;
    - power_good + NET power_good + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -200 -1000 ) ( 200 1000 )
        + FIXED ( 100000 150000 ) N ;
END PINS
BLOCKAGES 2 ;
    - LAYER Metal4 RECT ( 180000 150000 ) ( 300000 200000 ) ;
    - LAYER TopMetal2 RECT ( 180000 150000 ) ( 300000 200000 ) ;
END BLOCKAGES
END DESIGN
