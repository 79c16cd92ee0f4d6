VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 26000 10000 ) ;
VIAS 2 ;
    - via6_7 + VIARULE M7_M6 + CUTSIZE 32 32  + LAYERS M6 V6 M7  + CUTSPACING 46 46  + ENCLOSURE 11 11 22 11  + ROWCOL 4 7  ;
    - via7_8 + RECT M7 ( -272 -240 ) ( 272 240 ) + RECT V7 ( -16 -16 ) ( 16 16 ) + RECT M8 ( -272 -240 ) ( 272 240 ) ;
END VIAS
COMPONENTS 3 ;
    - u_a block + FIXED ( 1000 1000 ) N ;
    - u_b block + FIXED ( 13000 1000 ) N ;
    - u_cell BUFx2_ASAP7_75t_R + PLACED ( 12000 500 ) N ;
END COMPONENTS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M7 544 + SHAPE STRIPE ( 3500 500 ) ( 3500 9500 )
      NEW M6 0 + SHAPE STRIPE ( 3500 3000 ) via6_7
      NEW M7 0 + SHAPE STRIPE ( 3500 9000 ) via7_8
      NEW M7 544 + SHAPE STRIPE ( 8500 500 ) ( 8500 9500 )
      NEW M6 0 + SHAPE STRIPE ( 8500 3000 ) via6_7
      NEW M7 0 + SHAPE STRIPE ( 8500 9000 ) via7_8
      NEW M7 544 + SHAPE STRIPE ( 15500 500 ) ( 15500 9500 )
      NEW M6 0 + SHAPE STRIPE ( 15500 3000 ) via6_7
      NEW M7 0 + SHAPE STRIPE ( 15500 9000 ) via7_8
      NEW M7 544 + SHAPE STRIPE ( 20500 500 ) ( 20500 9500 )
      NEW M6 0 + SHAPE STRIPE ( 20500 3000 ) via6_7
      NEW M7 0 + SHAPE STRIPE ( 20500 9000 ) via7_8
    ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED M7 544 + SHAPE STRIPE ( 2200 500 ) ( 2200 9500 )
      NEW M6 0 + SHAPE STRIPE ( 2200 7000 ) via6_7
      NEW M7 0 + SHAPE STRIPE ( 2200 9000 ) via7_8
      NEW M7 544 + SHAPE STRIPE ( 7200 500 ) ( 7200 9500 )
      NEW M6 0 + SHAPE STRIPE ( 7200 7000 ) via6_7
      NEW M7 0 + SHAPE STRIPE ( 7200 9000 ) via7_8
      NEW M7 544 + SHAPE STRIPE ( 14200 500 ) ( 14200 9500 )
      NEW M6 0 + SHAPE STRIPE ( 14200 7000 ) via6_7
      NEW M7 0 + SHAPE STRIPE ( 14200 9000 ) via7_8
      NEW M7 544 + SHAPE STRIPE ( 19200 500 ) ( 19200 9500 )
      NEW M6 0 + SHAPE STRIPE ( 19200 7000 ) via6_7
      NEW M7 0 + SHAPE STRIPE ( 19200 9000 ) via7_8
    ;
END SPECIALNETS
END DESIGN
