VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dematch ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 40000 ) ;
COMPONENTS 32 ;
- spare00_tie0 TIELOx1_ASAP7_75t_R + PLACED ( 5000 540 ) N ;
- spare00_tie1 TIELOx1_ASAP7_75t_R + PLACED ( 6000 540 ) N ;
- spare00_inv0 INVx1_ASAP7_75t_R + PLACED ( 7000 540 ) N ;
- spare00_inv1 INVx1_ASAP7_75t_R + PLACED ( 8000 540 ) N ;
- spare00_buf BUFx4_ASAP7_75t_R + PLACED ( 9000 540 ) N ;
- spare00_nand2_0 NAND2xp33_ASAP7_75t_R + PLACED ( 10000 540 ) N ;
- spare00_nand2_1 NAND2xp33_ASAP7_75t_R + PLACED ( 11000 540 ) N ;
- spare00_nor2_0 NOR2xp33_ASAP7_75t_R + PLACED ( 12000 540 ) N ;
- spare00_nor2_1 NOR2xp33_ASAP7_75t_R + PLACED ( 13000 540 ) N ;
- spare00_nand4 NAND4xp25_ASAP7_75t_R + PLACED ( 14000 540 ) N ;
- spare00_nor4 NOR4xp25_ASAP7_75t_R + PLACED ( 15000 540 ) N ;
- spare00_aoi22 AOI22xp33_ASAP7_75t_R + PLACED ( 16000 540 ) N ;
- spare00_oai22 OAI22xp33_ASAP7_75t_R + PLACED ( 17000 540 ) N ;
- spare00_xor2 XOR2xp5_ASAP7_75t_R + PLACED ( 18000 540 ) N ;
- spare00_flop SDFHx1_ASAP7_75t_R + PLACED ( 19000 540 ) N ;
- spare01_tie0 TIELOx1_ASAP7_75t_R + PLACED ( 5000 2160 ) N ;
- spare01_inv0 INVx1_ASAP7_75t_R + PLACED ( 6000 2160 ) N ;
- spare01_inv1 INVx1_ASAP7_75t_R + PLACED ( 7000 2160 ) N ;
- spare01_buf BUFx2_ASAP7_75t_R + PLACED ( 8000 2160 ) N ;
- spare01_nand2_0 NAND2xp33_ASAP7_75t_R + PLACED ( 9000 2160 ) N ;
- spare01_nand2_1 NAND2xp33_ASAP7_75t_R + PLACED ( 10000 2160 ) N ;
- spare01_nor2_0 NOR2xp33_ASAP7_75t_R + PLACED ( 11000 2160 ) N ;
- spare01_nor2_1 NOR2xp33_ASAP7_75t_R + PLACED ( 12000 2160 ) N ;
- spare01_nand4 NAND4xp25_ASAP7_75t_R + PLACED ( 13000 2160 ) N ;
- spare01_nor4 NOR4xp25_ASAP7_75t_R + PLACED ( 14000 2160 ) N ;
- spare01_aoi22 AOI22xp33_ASAP7_75t_R + PLACED ( 15000 2160 ) N ;
- spare01_oai22 OAI22xp33_ASAP7_75t_R + PLACED ( 16000 2160 ) N ;
- spare01_flop SDFHx1_ASAP7_75t_R + PLACED ( 17000 2160 ) N ;
- u_near INVx1_ASAP7_75t_R + PLACED ( 6000 1080 ) N ;
- u_regs.count_reg SDFHx1_ASAP7_75t_R + PLACED ( 8000 1620 ) N ;
- u_far NAND2xp33_ASAP7_75t_R + PLACED ( 50000 30240 ) N ;
- spare02_mux INVx1_ASAP7_75t_R + PLACED ( 20000 540 ) N ;
END COMPONENTS
PINS 2 ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 9 ;
- spare00_low0 ( spare00_tie0 L ) ( spare00_inv0 A ) ( spare00_inv1 A ) ( spare00_buf A ) ( spare00_nand2_0 A ) ( spare00_nand2_1 A ) ( spare00_nor2_0 A ) ( spare00_nor2_1 A ) ( spare00_nand4 A ) ( spare00_nand4 C ) ( spare00_nor4 A ) ( spare00_nor4 C ) ( spare00_aoi22 A1 ) ( spare00_aoi22 B1 ) ( spare00_oai22 A1 ) ( spare00_oai22 B1 ) ( spare00_xor2 A ) ( spare01_flop D ) ;
- spare00_low1 ( spare00_tie1 L ) ( spare00_nand2_0 B ) ( spare00_nand2_1 B ) ( spare00_nor2_0 B ) ( spare00_nor2_1 B ) ( spare00_nand4 B ) ( spare00_nand4 D ) ( spare00_nor4 B ) ( spare00_nor4 D ) ( spare00_aoi22 A2 ) ( spare00_aoi22 B2 ) ( spare00_oai22 A2 ) ( spare00_oai22 B2 ) ( spare00_xor2 B ) ;
- spare01_low0 ( spare01_tie0 L ) ( spare01_inv0 A ) ( spare01_inv1 A ) ( spare01_buf A ) ( spare01_nand2_0 A ) ( spare01_nand2_0 B ) ( spare01_nand2_1 A ) ( spare01_nand2_1 B ) ( spare01_nor2_0 A ) ( spare01_nor2_0 B ) ( spare01_nor2_1 A ) ( spare01_nor2_1 B ) ( spare01_nand4 A ) ( spare01_nand4 B ) ( spare01_nand4 C ) ( spare01_nand4 D ) ( spare01_nor4 A ) ( spare01_nor4 B ) ( spare01_nor4 C ) ( spare01_aoi22 A1 ) ( spare01_aoi22 A2 ) ( spare01_aoi22 B1 ) ( spare01_aoi22 B2 ) ( spare01_oai22 A1 ) ( spare01_oai22 A2 ) ( spare01_oai22 B1 ) ( spare01_oai22 B2 ) ;
- n_fix ( spare00_nand2_1 Y ) ( u_far A ) ( u_near A ) ;
- clk ( PIN clk ) ( spare00_flop CLK ) ( u_regs.count_reg CLK ) ;
- n_data ( spare00_flop D ) ( u_near Y ) ( u_far B ) ;
- scan_en ( PIN scan_en ) ( spare00_flop SE ) ( spare01_flop SE ) ( u_regs.count_reg SE ) ;
- chain0 ( u_regs.count_reg QN ) ( spare00_flop SI ) ;
- chain1 ( spare00_flop QN ) ( spare01_flop SI ) ;
END NETS
END DESIGN
