VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 5 ;
    - tap0 TAPCELL_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - fast0 INVx1_ASAP7_75t_SL + PLACED ( 1000 0 ) N ;
    - fast1 NAND2x1_ASAP7_75t_SL + PLACED ( 2000 0 ) N ;
    - plain0 INVx1_ASAP7_75t_R + PLACED ( 3000 0 ) N ;
    - plain1 BUFx2_ASAP7_75t_L + PLACED ( 4000 0 ) N ;
END COMPONENTS
END DESIGN
