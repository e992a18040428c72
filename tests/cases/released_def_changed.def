VERSION 5.8 ;
DESIGN cfu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 475578 122040 ) ;
END DESIGN
