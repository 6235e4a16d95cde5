# bothwell_md abstract whose M7 obstruction reaches reserved track k = 3 (x = 0.208)
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO bothwell_md
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 1.0 BY 2.0 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 1.0 0.05 1.024 ;
    END
  END clk
  OBS
    LAYER M6 ;
     RECT 0 0 1.0 2.0 ;
    LAYER M7 ;
     RECT 0.064 0.2 0.096 1.8 ;
     RECT 0.128 0.2 0.176 1.8 ;
     RECT 0.320 0.2 0.352 1.8 ;
  END
END bothwell_md

END LIBRARY
