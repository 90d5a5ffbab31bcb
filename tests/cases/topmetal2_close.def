# TopMetal2 lines for the spacing check: the rings keep 5 um, a strap pair keeps 3.5 um over 180 um
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN topmetal2_close ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 400000 ) ;
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED TopMetal2 10000 + SHAPE RING ( 20000 20000 ) ( 380000 20000 )
      NEW TopMetal2 6000 + SHAPE STRIPE ( 20000 100000 ) ( 380000 100000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED TopMetal2 10000 + SHAPE RING ( 20000 35000 ) ( 380000 35000 )
      NEW TopMetal2 6000 + SHAPE STRIPE ( 200000 109500 ) ( 380000 109500 )
      NEW TopMetal2 4000 + SHAPE STRIPE ( 20000 200000 ) ( 380000 200000 )
      NEW TopMetal2 4000 + SHAPE STRIPE ( 20000 206000 ) ( 380000 206000 ) ;
END SPECIALNETS
END DESIGN
