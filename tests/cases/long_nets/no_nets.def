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
END DESIGN
