VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN topmetal2_close ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 300000 300000 ) ;
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED TopMetal2 6000 + SHAPE STRIPE ( 20000 100000 ) ( 280000 100000 )
      NEW TopMetal2 6000 + SHAPE STRIPE ( 20000 200000 ) ( 280000 200000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED TopMetal2 4000 + SHAPE STRIPE ( 20000 108000 ) ( 280000 108000 )
      NEW TopMetal2 4000 + SHAPE STRIPE ( 20000 210000 ) ( 280000 210000 ) ;
END SPECIALNETS
END DESIGN
