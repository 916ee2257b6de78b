VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN grid_sample ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M5 0 + SHAPE STRIPE ( 10000 20000 ) VIA56
      NEW M6 544 + SHAPE STRIPE ( 10000 1000 ) ( * 59000 )
      NEW M7 544 + SHAPE STRIPE ( 1000 20000 ) ( 59000 * ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M6 544 + SHAPE STRIPE ( 31000 1000 ) ( * 59000 )
      NEW M7 544 + SHAPE STRIPE ( 1000 40000 ) ( 59000 * ) ;
END SPECIALNETS
END DESIGN
