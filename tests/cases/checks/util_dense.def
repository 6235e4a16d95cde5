VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN util_dense ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2700 1080 ) ;

ROW row0 asap7sc7p5t 270 270 N DO 40 BY 1 STEP 54 0 ;
ROW row1 asap7sc7p5t 270 540 FS DO 40 BY 1 STEP 54 0 ;

COMPONENTS 5 ;
- tap TAPCELL_ASAP7_75t_L + PLACED ( 270 270 ) N ;
- flop0 DFFHQNx1_ASAP7_75t_L + PLACED ( 378 270 ) N ;
- flop1 DFFHQNx1_ASAP7_75t_L + PLACED ( 1458 270 ) N ;
- flop2 DFFHQNx1_ASAP7_75t_L + PLACED ( 270 540 ) FS ;
- fill FILLER_ASAP7_75t_L + PLACED ( 1350 540 ) FS ;
END COMPONENTS

END DESIGN
