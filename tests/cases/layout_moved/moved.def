VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN layout_moved ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 5400 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 80 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 80 BY 1 STEP 54 0 ;
REGIONS 1 ;
    - edge_strip ( 540 540 ) ( 594 1080 ) + TYPE FENCE ;
END REGIONS
COMPONENTS 6 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 540 540 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 540 810 ) FS ;
    - capture_q DFFHQNx1_ASAP7_75t_R + PLACED ( 2700 540 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 1998 540 ) N ;
    - launch_q DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 540 ) N ;
    - output_buffer BUFx2_ASAP7_75t_R + PLACED ( 3510 810 ) FS ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 2700 ) N ;
    - d + NET d + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 1620 ) N ;
    - q + NET q + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 5358 1620 ) N ;
END PINS
NETS 6 ;
    - clk ( PIN clk ) ( launch_q CLK ) ( capture_q CLK ) + USE CLOCK
      + ROUTED M4 ( 42 2700 ) ( 1188 * )
      NEW M4 ( 1188 2700 ) ( 2808 * )
      NEW M3 ( 1188 675 ) ( * 2700 )
      NEW M3 ( 2808 675 ) ( * 2700 )
      NEW M3 ( 1188 2700 ) VIA34
      NEW M3 ( 2808 2700 ) VIA34
      NEW M2 ( 1188 675 ) VIA23
      NEW M2 ( 2808 675 ) VIA23 ;
    - d ( PIN d ) ( launch_q D ) + USE SIGNAL
      + ROUTED M4 ( 42 1620 ) ( 1296 * )
      NEW M3 ( 1296 621 ) ( * 1620 )
      NEW M3 ( 1296 1620 ) VIA34
      NEW M2 ( 1296 621 ) VIA23 ;
    - launch ( launch_q QN ) ( hold1 A ) + USE SIGNAL
      + ROUTED M2 ( 1512 648 ) ( 1998 * )
      NEW M1 ( 1998 648 ) VIA12 ;
    - held ( hold1 Y ) ( capture_q D ) + USE SIGNAL
      + ROUTED M2 ( 2106 621 ) ( 2916 * )
      NEW M1 ( 2106 621 ) VIA12 ;
    - q ( output_buffer Y ) ( PIN q ) + USE SIGNAL
      + ROUTED M4 ( 3672 1620 ) ( 5358 * )
      NEW M3 ( 3672 945 ) ( * 1620 )
      NEW M3 ( 3672 1620 ) VIA34
      NEW M2 ( 3672 945 ) VIA23 ;
    - q_n ( capture_q QN ) ( output_buffer A ) + USE SIGNAL
      + ROUTED M3 ( 3132 675 ) ( * 891 )
      NEW M2 ( 3132 891 ) ( 3564 * )
      NEW M2 ( 3132 891 ) VIA23
      NEW M2 ( 3132 675 ) VIA23 ;
END NETS
GROUPS 1 ;
    - edge_strip TAP_0 TAP_1 + REGION edge_strip ;
END GROUPS
END DESIGN
