# Stand-in for the housekeeping ADC block, as large as the planned notch
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS

MACRO housekeeping_adc
  CLASS BLOCK ;
  FOREIGN housekeeping_adc 0 0 ;
  ORIGIN 0 0 ;
  SIZE 1488 BY 620 ;
  OBS
    LAYER Metal1 ;
      RECT 0 0 1488 620 ;
    LAYER Metal2 ;
      RECT 0 0 1488 620 ;
    LAYER Metal3 ;
      RECT 0 0 1488 620 ;
    LAYER Metal4 ;
      RECT 0 0 1488 620 ;
    LAYER Metal5 ;
      RECT 0 0 1488 620 ;
    LAYER TopMetal1 ;
      RECT 0 0 1488 620 ;
  END
END housekeeping_adc

END LIBRARY
