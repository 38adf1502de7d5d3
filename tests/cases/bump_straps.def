VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bump_straps ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M9 2000 + SHAPE STRIPE ( 25000 2000 ) ( * 98000 )
      NEW M9 2000 + SHAPE STRIPE ( 65000 2000 ) ( * 98000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M9 2000 + SHAPE STRIPE ( 5000 2000 ) ( * 98000 )
      NEW M9 2000 + SHAPE STRIPE ( 45000 2000 ) ( * 98000 )
      NEW M9 2000 + SHAPE STRIPE ( 85000 2000 ) ( * 98000 ) ;
END SPECIALNETS
END DESIGN
