VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN grid_sample ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
PINS 2 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -1000 -20000 ) ( 1000 20000 )
        + FIXED ( 20000 30000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M9 ( -1000 -20000 ) ( 1000 20000 )
        + FIXED ( 41000 30000 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M5 0 + SHAPE STRIPE ( 10000 20000 ) VIA56
      NEW M6 544 + SHAPE STRIPE ( 10000 1000 ) ( * 59000 )
      NEW M7 544 + SHAPE STRIPE ( 1000 20000 ) ( 59000 * ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M6 544 + SHAPE STRIPE ( 30000 1000 ) ( * 59000 )
      NEW M7 544 + SHAPE STRIPE ( 1000 40000 ) ( 59000 * ) ;
END SPECIALNETS
END DESIGN
