# ----------------------------------------------------------------------------
# floorplan_bad.def: placed partition that breaks the floorplan plan
# ----------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN nr_port ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 12000 24000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 182 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 N DO 182 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 FS DO 182 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 N DO 182 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 1080 ) FS ;
    - u_rx.word_q[0] DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 1350 ) N ;
    - u_tx.word_q[0] SDFHx1_ASAP7_75t_R + PLACED ( 4320 1620 ) FS ;
    - _100_ NAND2x1_ASAP7_75t_R + PLACED ( 6480 1890 ) N ;
END COMPONENTS
PINS 3 ;
    - rx_lane0[0] + NET rx_lane0[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 3000 0 ) N ;
    - tx_lane0[0] + NET tx_lane0[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 0 ) ( 16 64 )
        + PLACED ( 9000 24000 ) S ;
    - ig_valid + NET ig_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 6000 0 ) N ;
END PINS
NETS 3 ;
    - rx_lane0[0] ( PIN rx_lane0[0] ) ( u_rx.word_q[0] D ) ;
    - tx_lane0[0] ( PIN tx_lane0[0] ) ( u_tx.word_q[0] QN ) ;
    - ig_valid ( PIN ig_valid ) ( _100_ Y ) ;
END NETS
END DESIGN
