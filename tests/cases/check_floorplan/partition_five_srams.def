VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dematch ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 117072 93420 ) ;
COMPONENTS 6 ;
    - u_amp_buf.u_buffer.u_ram fakeregfile_64x64 + FIXED ( 80000 60000 ) N ;
    - u_lane0.u_table.u_ram fakeram7_256x32 + FIXED ( 20000 540 ) N ;
    - u_mid_walk0.u_table.u_ram fakeram_256x64 + FIXED ( 6000 540 ) N ;
    - u_mid_walk1.u_table.u_ram fakeram_256x64 + FIXED ( 40000 540 ) N ;
    - u_top_walk.u_table.u_ram fakeram7_128x64 + FIXED ( 60000 60000 ) N ;
    - u_packer.word_reg_0 SDFHx1_ASAP7_75t_R + PLACED ( 100000 50000 ) N ;
END COMPONENTS
END DESIGN
