VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hold_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5000 5000 ) ;
COMPONENTS 6 ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 1000 1080 ) N ;
    - hold2 BUFx2_ASAP7_75t_R + PLACED ( 1500 1080 ) N ;
    - hold3 BUFx2_ASAP7_75t_R + PLACED ( 2000 1080 ) N ;
    - hold4 BUFx2_ASAP7_75t_R + PLACED ( 2500 1080 ) N ;
    - capture_q$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 1000 2160 ) N ;
    - output_inverter INVx2_ASAP7_75t_R + PLACED ( 3000 2160 ) N ;
END COMPONENTS
END DESIGN
