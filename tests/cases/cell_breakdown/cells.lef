# Sizes of the six cells of the small case (a test input, not the kit's views)
MACRO NAND2xp33_ASAP7_75t_R
  SIZE 0.216 BY 0.27 ;
END NAND2xp33_ASAP7_75t_R
MACRO SDFHx1_ASAP7_75t_R
  SIZE 1.35 BY 0.27 ;
END SDFHx1_ASAP7_75t_R
MACRO TAPCELL_ASAP7_75t_R
  SIZE 0.108 BY 0.27 ;
END TAPCELL_ASAP7_75t_R
MACRO HB1xp67_ASAP7_75t_R
  SIZE 0.216 BY 0.27 ;
END HB1xp67_ASAP7_75t_R
MACRO FILLER_ASAP7_75t_R
  SIZE 0.054 BY 0.27 ;
END FILLER_ASAP7_75t_R
MACRO TIELOx1_ASAP7_75t_R
  SIZE 0.162 BY 0.27 ;
END TIELOx1_ASAP7_75t_R
