VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO gauge_drt
  CLASS BLOCK ;
  SIZE 212.382 BY 188.19 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  0 90.0 0.2 90.024 ;
    END
  END clk
  PIN req_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  0 100.0 0.2 100.024 ;
    END
  END req_valid
END gauge_drt

END LIBRARY
