VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO m7_reserved_obs
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 2.000 BY 2.000 ;
  PIN free_pin
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT 0.256 0.000 0.288 0.080 ;
    END
  END free_pin
  OBS
    LAYER M7 ;
      RECT 0.064 0.100 0.224 1.900 ;
      RECT 0.320 0.100 0.352 1.900 ;
    LAYER M6 ;
      RECT 0.000 0.100 2.000 1.900 ;
  END
END m7_reserved_obs

END LIBRARY
