VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vt_heavy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 1080 ) ;

COMPONENTS 7 ;
- tap TAPCELL_ASAP7_75t_L + PLACED ( 0 0 ) N ;
- fill FILLER_ASAP7_75t_L + PLACED ( 108 0 ) N ;
- logic0 INVx1_ASAP7_75t_L + PLACED ( 270 0 ) N ;
- logic1 NAND2x1_ASAP7_75t_L + PLACED ( 540 0 ) N ;
- logic2 BUFx2_ASAP7_75t_R + PLACED ( 1080 0 ) N ;
- fast0 INVx1_ASAP7_75t_SL + PLACED ( 1620 0 ) N ;
- fast1 BUFx2_ASAP7_75t_SL + PLACED ( 2160 0 ) N ;
END COMPONENTS

END DESIGN
