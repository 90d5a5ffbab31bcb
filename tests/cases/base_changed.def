VERSION 5.8 ;
DESIGN unfolder_chip ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2051000 2051000 ) ;
END DESIGN
