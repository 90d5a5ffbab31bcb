# A rail and a strap of VDD for the current density check's failure case
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN current_density ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
VIAS 1 ;
    - via1_2_2000_440_1_4_410_410 + VIARULE via1Array + CUTSIZE 190 190  + LAYERS Metal1 Via1 Metal2  + CUTSPACING 220 220  + ENCLOSURE 50 125 5 50  + ROWCOL 1 4  ;
END VIAS
COMPONENTS 0 ;
END COMPONENTS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 10000 50000 ) ( 90000 50000 )
      NEW Metal2 2000 + SHAPE STRIPE ( 50000 10000 ) ( 50000 90000 )
      NEW Metal2 0 + SHAPE STRIPE ( 50000 50000 ) via1_2_2000_440_1_4_410_410 ;
END SPECIALNETS
END DESIGN
