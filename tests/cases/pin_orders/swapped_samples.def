VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN swapped_samples ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 100000 ) ;
PINS 5 ;
    - sample0_data[1] + NET sample0_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -200 -1000 ) ( 200 1000 )
        + FIXED ( 20000 1000 ) N ;
    - sample0_data[0] + NET sample0_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -200 -1000 ) ( 200 1000 )
        + FIXED ( 30000 1000 ) N ;
    - sample0_valid + NET sample0_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -200 -1000 ) ( 200 1000 )
        + FIXED ( 40000 1000 ) N ;
    - smp_clk + NET smp_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -200 -1000 ) ( 200 1000 )
        + FIXED ( 100000 1000 ) N ;
    - sample1_data[0] + NET sample1_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -200 -1000 ) ( 200 1000 )
        + FIXED ( 120000 1000 ) N ;
END PINS
END DESIGN
