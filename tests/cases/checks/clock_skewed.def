VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_skewed ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 5400 ) ;

COMPONENTS 12 ;
- near DFFHQNx1_ASAP7_75t_L + PLACED ( 1000 270 ) N ;
- far DFFHQNx1_ASAP7_75t_L + PLACED ( 18000 270 ) N ;
- delay0 BUFx2_ASAP7_75t_L + PLACED ( 2000 1350 ) N ;
- delay1 BUFx2_ASAP7_75t_L + PLACED ( 3500 1350 ) N ;
- delay2 BUFx2_ASAP7_75t_L + PLACED ( 5000 1350 ) N ;
- delay3 BUFx2_ASAP7_75t_L + PLACED ( 6500 1350 ) N ;
- delay4 BUFx2_ASAP7_75t_L + PLACED ( 8000 1350 ) N ;
- delay5 BUFx2_ASAP7_75t_L + PLACED ( 9500 1350 ) N ;
- delay6 BUFx2_ASAP7_75t_L + PLACED ( 11000 1350 ) N ;
- delay7 BUFx2_ASAP7_75t_L + PLACED ( 12500 1350 ) N ;
- delay8 BUFx2_ASAP7_75t_L + PLACED ( 14000 1350 ) N ;
- delay9 BUFx2_ASAP7_75t_L + PLACED ( 15500 1350 ) N ;
END COMPONENTS

PINS 1 ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK
  + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 2700 ) N ;
END PINS

NETS 11 ;
- clk ( PIN clk ) ( near CLK ) ( delay0 A ) ;
- stage1 ( delay0 Y ) ( delay1 A ) ;
- stage2 ( delay1 Y ) ( delay2 A ) ;
- stage3 ( delay2 Y ) ( delay3 A ) ;
- stage4 ( delay3 Y ) ( delay4 A ) ;
- stage5 ( delay4 Y ) ( delay5 A ) ;
- stage6 ( delay5 Y ) ( delay6 A ) ;
- stage7 ( delay6 Y ) ( delay7 A ) ;
- stage8 ( delay7 Y ) ( delay8 A ) ;
- stage9 ( delay8 Y ) ( delay9 A ) ;
- stage10 ( delay9 Y ) ( far CLK ) ;
END NETS

END DESIGN
