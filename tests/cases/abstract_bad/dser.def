# ------------------------------------------------------------------------------
# dser.def  L die of 10 x 8 um with its notch
# ------------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dser ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 8000 ) ( 6000 8000 ) ( 6000 4000 ) ( 10000 4000 ) ( 10000 0 ) ;
END DESIGN
