# A top abstract whose TopMetal1 obstruction covers the whole bounding box, notch included
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS

MACRO radiometer_backend
  CLASS BLOCK ;
  FOREIGN radiometer_backend 0 0 ;
  ORIGIN 0 0 ;
  SIZE 3739.68 BY 2493.12 ;
  PIN smp_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1851.04 0 1851.44 2 ;
    END
  END smp_clk
  OBS
    LAYER OVERLAP ;
      RECT 0 0 2243.52 2493.12 ;
      RECT 2243.52 0 3739.68 1869.84 ;
    LAYER Metal1 ;
      RECT 0 0 2243.52 2493.12 ;
      RECT 2243.52 0 3739.68 1869.84 ;
    LAYER TopMetal1 ;
      RECT 0 0 3739.68 2493.12 ;
  END
END radiometer_backend

END LIBRARY
