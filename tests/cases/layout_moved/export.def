VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN layout_moved ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 5400 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 80 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 80 BY 1 STEP 54 0 ;
REGIONS 1 ;
    - edge_strip ( 540 540 ) ( 594 1080 )
      + TYPE FENCE ;
END REGIONS
COMPONENTS 6 ;
    - launch_q DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 540 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + SOURCE TIMING
      + PLACED ( 1944 540 ) N ;
    - capture_q DFFHQNx1_ASAP7_75t_R + PLACED ( 2700 540 ) N ;
    - output_buffer BUFx2_ASAP7_75t_R + PLACED ( 3510 810 ) FS ;
    - TAP_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 540 810 ) FS ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 540 540 ) N ;
END COMPONENTS
PINS 3 ;
    - q + NET q + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 5358 1620 ) N ;
    - d + NET d + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 1620 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 2700 ) N ;
END PINS
NETS 6 ;
    - q_n ( output_buffer A ) ( capture_q QN ) + USE SIGNAL
      + ROUTED M2 ( 3132 675 ) VIA23
      NEW M2 ( 3132 891 ) VIA23
      NEW M2 ( 3132 891 ) ( 3564 891 )
      NEW M3 ( 3132 675 ) ( 3132 891 ) ;
    - q ( PIN q ) ( output_buffer Y ) + USE SIGNAL
      + ROUTED M3 ( 3672 945 ) ( 3672 1620 )
      NEW M4 ( 3672 1620 ) ( 5358 1620 )
      NEW M2 ( 3672 945 ) VIA23
      NEW M3 ( 3672 1620 ) VIA34 ;
    - launch ( hold1 A ) ( launch_q QN ) + USE SIGNAL
      + ROUTED M1 ( 1998 648 ) VIA12
      NEW M2 ( 1512 648 ) ( 1998 648 ) ;
    - held ( capture_q D ) ( hold1 Y ) + USE SIGNAL
      + ROUTED M2 ( 2106 621 ) ( 2916 621 ) NEW M1 ( 2106 621 ) VIA12 ;
    - d ( launch_q D ) ( PIN d ) + USE SIGNAL
      + ROUTED M2 ( 1296 621 ) VIA23
      NEW M3 ( 1296 1620 ) VIA34
      NEW M3 ( 1296 621 ) ( 1296 1620 )
      NEW M4 ( 42 1620 ) ( 1296 1620 ) ;
    - clk ( capture_q CLK ) ( launch_q CLK ) ( PIN clk ) + USE CLOCK
      + ROUTED M2 ( 2808 675 ) VIA23
      NEW M2 ( 1188 675 ) VIA23
      NEW M3 ( 2808 2700 ) VIA34
      NEW M3 ( 1188 2700 ) VIA34
      NEW M3 ( 2808 675 ) ( 2808 2700 )
      NEW M3 ( 1188 675 ) ( 1188 2700 )
      NEW M4 ( 1188 2700 ) ( 2808 2700 )
      NEW M4 ( 42 2700 ) ( 1188 2700 ) ;
END NETS
GROUPS 1 ;
    - edge_strip TAP_1
         TAP_0 + REGION edge_strip ;
END GROUPS
END DESIGN
