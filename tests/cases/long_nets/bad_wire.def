VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wires ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 300000 200000 ) ;
COMPONENTS 3 ;
    - driver BUFx2_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - near INVx1_ASAP7_75t_R + PLACED ( 60480 1080 ) N ;
    - far INVx1_ASAP7_75t_R + PLACED ( 121176 21600 ) N ;
END COMPONENTS
PINS 2 ;
    - in + NET in + DIRECTION INPUT + USE SIGNAL ;
    - out + NET out + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 3 ;
    - in ( PIN in ) ( driver A ) + USE SIGNAL
      + ROUTED M2 ( 0 1215 ) ( 1215 * )
      NEW M1 ( 1215 1215 ) VIA12 ;
    - long ( driver Y ) ( near A ) ( far A ) + USE SIGNAL
      + ROUTED M4 ( 1296 1296 ) ( 121296 * ) VIA45
      NEW M5 ( 121296 1296 ) ( * )
      NEW M2 ( 60500 1296 ) RECT ( -9 -9 9 9 )
      NEW M3 ( 60500 1296 ) ( * 1350 ) VIA23 ;
    - out ( far Y ) ( PIN out ) + USE SIGNAL
      + ROUTED M3 ( 121400 21600 ) ( * 24600 ) ;
END NETS
END DESIGN
