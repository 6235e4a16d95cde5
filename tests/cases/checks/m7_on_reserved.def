VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN m7_on_reserved ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2000 2000 ) ;

TRACKS X 16 DO 31 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 31 STEP 64 LAYER M7 ;

PINS 2 ;
- free_pin + NET free_net + DIRECTION INPUT + USE SIGNAL
  + LAYER M7 ( -16 -40 ) ( 16 40 ) + PLACED ( 272 40 ) N ;
- taken_pin + NET taken_net + DIRECTION INPUT + USE SIGNAL
  + LAYER M7 ( -16 -40 ) ( 16 40 ) + PLACED ( 400 40 ) N ;
END PINS

SPECIALNETS 1 ;
- VDD + USE POWER
  + ROUTED M7 32 + SHAPE STRIPE ( 144 0 ) ( 144 2000 )
    NEW M7 32 + SHAPE STRIPE ( 336 0 ) ( 336 2000 ) ;
END SPECIALNETS

NETS 2 ;
- free_net ( PIN free_pin )
  + ROUTED M7 ( 272 40 ) ( 272 1000 ) VIA67
    NEW M7 ( 80 200 ) ( 80 1500 )
    NEW M6 ( 80 1000 ) ( 272 1000 ) ;
- taken_net ( PIN taken_pin )
  + ROUTED M7 ( 400 40 ) ( 400 600 )
    NEW M7 ( 208 600 ) ( 208 1500 ) ;
END NETS

END DESIGN
