VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN view_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 40000 ) ( 20000 40000 ) ( 20000 25000 ) ( 30000 25000 ) ( 30000 0 ) ;
END DESIGN
