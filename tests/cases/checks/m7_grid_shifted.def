VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN m7_grid_shifted ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2000 2000 ) ;

TRACKS X 48 DO 31 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 31 STEP 64 LAYER M7 ;

END DESIGN
