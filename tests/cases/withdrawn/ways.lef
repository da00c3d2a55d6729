VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO fakeram_256x128
  FOREIGN fakeram_256x128 0 0 ;
  CLASS BLOCK ;
  SIZE 16.72 BY 60.0 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 1.0 0.024 1.048 ;
    END
  END clk
END fakeram_256x128

END LIBRARY
