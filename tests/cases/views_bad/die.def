VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ibaneta_lq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 38 200 ) ( 134530 134800 ) ;
END DESIGN
