# Pins of the cells of the small case (a test input, not the kit's views)
MACRO BUFx4_ASAP7_75t_R
  CLASS CORE ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN Y
    DIRECTION OUTPUT ;
  END Y
END BUFx4_ASAP7_75t_R
MACRO HB1xp67_ASAP7_75t_R
  CLASS CORE ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN Y
    DIRECTION OUTPUT ;
  END Y
END HB1xp67_ASAP7_75t_R
MACRO NAND2xp33_ASAP7_75t_R
  CLASS CORE ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN B
    DIRECTION INPUT ;
  END B
  PIN Y
    DIRECTION OUTPUT ;
  END Y
END NAND2xp33_ASAP7_75t_R
MACRO ICGx1_ASAP7_75t_R
  CLASS CORE ;
  PIN ENA
    DIRECTION INPUT ;
  END ENA
  PIN SE
    DIRECTION INPUT ;
  END SE
  PIN CLK
    DIRECTION INPUT ;
  END CLK
  PIN GCLK
    DIRECTION OUTPUT ;
  END GCLK
END ICGx1_ASAP7_75t_R
MACRO SDFHx1_ASAP7_75t_R
  CLASS CORE ;
  PIN CLK
    DIRECTION INPUT ;
  END CLK
  PIN D
    DIRECTION INPUT ;
  END D
  PIN QN
    DIRECTION OUTPUT ;
  END QN
END SDFHx1_ASAP7_75t_R
MACRO TIELOx1_ASAP7_75t_R
  CLASS CORE ;
  PIN L
    DIRECTION OUTPUT ;
  END L
END TIELOx1_ASAP7_75t_R
MACRO TAPCELL_ASAP7_75t_R
  CLASS CORE WELLTAP ;
END TAPCELL_ASAP7_75t_R
