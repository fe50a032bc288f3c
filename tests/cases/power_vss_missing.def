VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN nisyros_mac ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 21600 43200 ) ;
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M7 544 + SHAPE STRIPE ( 4800 4311 ) ( 4800 38889 )
      NEW M7 544 + SHAPE STRIPE ( 15600 4311 ) ( 15600 38889 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M6 288 + SHAPE STRIPE ( 0 5400 ) ( 21600 5400 ) ;
END SPECIALNETS
END DESIGN
