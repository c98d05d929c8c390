VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN channels_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 194000 222000 ) ;
COMPONENTS 13 ;
    - u_port0 channel_block + PLACED ( 1000 141000 ) MX ;
    - u_port4 channel_block + PLACED ( 1000 1000 ) N ;
    - u_port1 channel_block + PLACED ( 47000 141000 ) MX ;
    - u_port5 channel_block + PLACED ( 47000 1000 ) N ;
    - u_port2 channel_block + PLACED ( 107000 141000 ) MX ;
    - u_port6 channel_block + PLACED ( 107000 1000 ) N ;
    - u_port3 channel_block + PLACED ( 153000 141000 ) MX ;
    - u_port7 channel_block + PLACED ( 153000 1000 ) N ;
    - u_spine_buffer0 BUFx2_ASAP7_75t_R + PLACED ( 10000 90000 ) N ;
    - u_spine_buffer1 BUFx2_ASAP7_75t_R + PLACED ( 10500 90000 ) N ;
    - u_spine_buffer2 BUFx2_ASAP7_75t_R + PLACED ( 11000 90000 ) N ;
    - u_spine_buffer3 BUFx2_ASAP7_75t_R + PLACED ( 11500 90000 ) N ;
    - u_table fakeram7_256x32 + PLACED ( 20000 85000 ) N ;
END COMPONENTS
END DESIGN
