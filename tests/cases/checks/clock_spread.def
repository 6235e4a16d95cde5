VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_spread ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 100000 ) ;

COMPONENTS 5 ;
- north fakeram7_256x32 + PLACED ( 20000 55000 ) N ;
- south fakeram7_256x32 + PLACED ( 20000 5000 ) N ;
- branch0 BUFx4_ASAP7_75t_L + PLACED ( 19000 96120 ) N ;
- branch1 BUFx4_ASAP7_75t_L + PLACED ( 18000 46170 ) N ;
- delay0 BUFx4_ASAP7_75t_L + PLACED ( 19000 46170 ) N ;
END COMPONENTS

PINS 1 ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK
  + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 71000 ) N ;
END PINS

NETS 4 ;
- clk ( PIN clk ) ( branch0 A ) ( branch1 A ) ;
- north_clk ( branch0 Y ) ( north clk ) ;
- stage1 ( branch1 Y ) ( delay0 A ) ;
- south_clk ( delay0 Y ) ( south clk ) ;
END NETS

END DESIGN
