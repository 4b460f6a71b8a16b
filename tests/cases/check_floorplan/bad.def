VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dematch ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 80000 ) ;
ROW ROW_0 asap7sc7p5t 540 540 FS DO 1800 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 N DO 1800 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
- u_buf fakeregfile_64x64 + FIXED ( 20000 10000 ) E ;
- u_lane fakeram7_256x32 + FIXED ( 25000 12000 ) N ;
- u_top fakeram7_128x64 + PLACED ( 60000 40000 ) N ;
- near_top INVx1_ASAP7_75t_R + PLACED ( 59500 40500 ) N ;
END COMPONENTS
PINS 3 ;
- amp_data[0] + NET amp_data[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 0 40000 ) N ;
- word_valid + NET word_valid + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -12 0 ) ( 12 100 ) + PLACED ( 100000 5000 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 90000 0 ) N ;
END PINS
NETS 3 ;
- amp_data[0] ( PIN amp_data[0] ) ( near_top A ) ;
- word_valid ( PIN word_valid ) ( near_top Y ) ;
- scan_in[0] ( PIN scan_in[0] ) ;
END NETS
END DESIGN
