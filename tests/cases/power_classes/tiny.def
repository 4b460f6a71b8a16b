VERSION 5.8 ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 12 ;
    - clkbuf_0 BUFx4_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - clkbuf_1 BUFx4_ASAP7_75t_R + PLACED ( 1000 0 ) N ;
    - icg ICGx1_ASAP7_75t_R + PLACED ( 2000 0 ) N ;
    - reg_a SDFHx1_ASAP7_75t_R + PLACED ( 3000 0 ) N ;
    - reg_b SDFHx1_ASAP7_75t_R + PLACED ( 4500 0 ) N ;
    - reg\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 6000 0 ) N ;
    - spare00_flop SDFHx1_ASAP7_75t_R + PLACED ( 7500 0 ) N ;
    - spare00_tie0 TIELOx1_ASAP7_75t_R + PLACED ( 9000 0 ) N ;
    - spare00_nand2_0 NAND2xp33_ASAP7_75t_R + PLACED ( 9200 0 ) N ;
    - hold1 HB1xp67_ASAP7_75t_R + PLACED ( 9500 0 ) N ;
    - _101_ NAND2xp33_ASAP7_75t_R + PLACED ( 9800 0 ) N ;
    - TAP_TAPCELL_ROW_0_1 TAPCELL_ASAP7_75t_R + FIXED ( 10100 0 ) N ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - enable + NET enable + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 9 ;
    - clk ( PIN clk ) ( clkbuf_0 A ) + USE CLOCK ;
    - clknet_0 ( clkbuf_0 Y ) ( reg_a CLK ) ( spare00_flop CLK )
      ( clkbuf_1 A ) + USE CLOCK
      + ROUTED M2 ( 0 0 ) ( 7500 * ) ;
    - clknet_1 ( clkbuf_1 Y ) ( reg_b CLK ) ( icg CLK ) + USE CLOCK ;
    - gclk ( icg GCLK ) ( reg\[0\] CLK ) + USE CLOCK ;
    - enable ( PIN enable ) ( icg ENA ) ( hold1 A ) ;
    - held ( hold1 Y ) ( _101_ A ) ( _101_ B ) ;
    - low ( spare00_tie0 L ) ( spare00_nand2_0 A ) ( spare00_nand2_0 B ) ( spare00_flop D ) ;
    - data ( reg_a QN ) ( reg_b D ) ( reg\[0\] D ) ( reg_a D ) ;
    - loose ( _101_ Y ) ( reg_b QN ) ;
END NETS
END DESIGN
