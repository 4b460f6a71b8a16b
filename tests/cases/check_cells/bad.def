VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dematch ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 40000 ) ;
ROW ROW_0 asap7sc7p5t 540 540 FS DO 200 BY 1 STEP 54 0 ;
COMPONENTS 15 ;
- u_table fakeram7_128x64 + FIXED ( 20000 10000 ) N ;
- u_inv INVx1_ASAP7_75t_R + PLACED ( 540 540 ) FS ;
- u_nand0 NAND2x1_ASAP7_75t_SL + PLACED ( 1080 540 ) FS ;
- u_nand1 NAND2x1_ASAP7_75t_SL + PLACED ( 1620 540 ) FS ;
- u_inv_fast INVx1_ASAP7_75t_SL + PLACED ( 2160 540 ) FS ;
- hold1 BUFx4_ASAP7_75t_R + PLACED ( 2700 540 ) FS ;
- hold2 BUFx2_ASAP7_75t_R + PLACED ( 3240 540 ) FS ;
- hold3 INVx1_ASAP7_75t_R + PLACED ( 3780 540 ) FS ;
- rebuffer4 BUFx2_ASAP7_75t_R + PLACED ( 4320 540 ) FS ;
- FILLER_0 FILLER_ASAP7_75t_R + PLACED ( 4860 540 ) FS ;
- FILLER_1 FILLER_ASAP7_75t_R + PLACED ( 4968 540 ) FS ;
- FILLER_2 FILLER_ASAP7_75t_R + PLACED ( 5076 540 ) FS ;
- FILLER_3 FILLER_ASAP7_75t_R + PLACED ( 5184 540 ) FS ;
- TAP_0 TAPCELL_ASAP7_75t_R + PLACED ( 5292 540 ) FS ;
- TAP_1 TAPCELL_ASAP7_75t_R + PLACED ( 5400 540 ) FS ;
END COMPONENTS
END DESIGN
