VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN palatka ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 310000 210000 ) ;
COMPONENTS 4 ;
- u_dematch0 dematch + FIXED ( 35000 0 ) N ;
- u_dematch1 dematch + FIXED ( 35000 109200 ) FS ;
- u_dematch2 dematch + FIXED ( 176234 109200 ) S ;
- u_dematch3 dematch + FIXED ( 175724 0 ) FN ;
END COMPONENTS
END DESIGN
