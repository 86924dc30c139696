VERSION 5.8 ;
MACRO tiny_block
  CLASS BLOCK ;
  SIZE 20 BY 100 ;
  PIN VDD_SW
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  8 0 12 100 ;
    END
  END VDD_SW
END tiny_block
END LIBRARY
