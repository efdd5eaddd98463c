VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gate_checks_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 50000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 300 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - clock_buffer BUFx2_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - flop0 DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 1080 ) N ;
    - flop1 DFFHQNx1_ASAP7_75t_R + PLACED ( 6480 1350 ) FS ;
    - flop2 DFFHQNx1_ASAP7_75t_R + PLACED ( 8640 1080 ) N ;
    - flop3 DFFHQNx1_ASAP7_75t_R + PLACED ( 10800 1350 ) FS ;
    - out_buffer BUFx2_ASAP7_75t_R + PLACED ( 15120 1080 ) N ;
    - memory0 fakeram7_256x32 + FIXED ( 20000 4000 ) N ;
    - memory1 fakeram7_256x32 + FIXED ( 24000 4000 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 5000 ) N ;
    - din + NET din + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 3000 ) N ;
    - dout + NET dout + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 20000 3000 ) N ;
END PINS
NETS 8 ;
    - clk ( PIN clk ) ( clock_buffer A ) ;
    - clock_leaf ( clock_buffer Y ) ( flop0 CLK ) ( flop1 CLK ) ( flop2 CLK ) ( flop3 CLK ) ;
    - din ( PIN din ) ( flop0 D ) ;
    - stage0 ( flop0 QN ) ( flop1 D ) ;
    - stage1 ( flop1 QN ) ( flop2 D ) ;
    - stage2 ( flop2 QN ) ( flop3 D ) ;
    - stage3 ( flop3 QN ) ( out_buffer A ) ;
    - dout ( out_buffer Y ) ( PIN dout ) ;
END NETS
END DESIGN
