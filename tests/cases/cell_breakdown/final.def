VERSION 5.8 ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 7 ;
    - _101_ NAND2xp33_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - r_reg SDFHx1_ASAP7_75t_R + PLACED ( 1000 0 ) N ;
    - TAP_TAPCELL_ROW_0_1 TAPCELL_ASAP7_75t_R + FIXED ( 3000 0 ) N ;
    - hold1 HB1xp67_ASAP7_75t_R + PLACED ( 4000 0 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + PLACED ( 5000 0 ) N ;
    - spare00_tie0 TIELOx1_ASAP7_75t_R + PLACED ( 6000 0 ) N ;
    - spare00_nand2_0 NAND2xp33_ASAP7_75t_R + PLACED ( 6162 0 ) N ;
END COMPONENTS
END DESIGN
