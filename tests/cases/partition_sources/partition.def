VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 8000 ) ;
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M6 288 + SHAPE STRIPE ( 0 2000 ) ( 10000 2000 )
      NEW M6 288 + SHAPE STRIPE ( 0 4000 ) ( 10000 4000 )
      NEW M5 120 + SHAPE STRIPE ( 3000 1000 ) ( 3000 7000 )
      NEW M6 0 + SHAPE STRIPE ( 3000 2000 ) via5_6
      NEW M6 0 + SHAPE STRIPE ( 3000 4000 ) via5_6
    ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED M6 288 + SHAPE STRIPE ( 0 6000 ) ( 10000 6000 )
    ;
END SPECIALNETS
END DESIGN
