VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fae_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 182000 90000 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 3350 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 3350 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 540 46440 N DO 3350 BY 1 STEP 54 0 ;
COMPONENTS 10 ;
    - gen_bin\[0\].u_low.u_ram fakeram_256x64 + FIXED ( 540 47520 ) FN ;
    - gen_bin\[0\].u_high.u_ram fakeram_256x64 + FIXED ( 27260 47520 ) N ;
    - gen_bin\[1\].u_low.u_ram fakeram_256x64 + FIXED ( 43980 47520 ) N ;
    - gen_bin\[1\].u_high.u_ram fakeram_256x64 + FIXED ( 70700 47520 ) N ;
    - u_epoch.u_ram fakeram7_256x32 + FIXED ( 540 2160 ) FN ;
    - flop0 SDFHx1_ASAP7_75t_R + PLACED ( 100008 540 ) N ;
    - flop1 SDFHx1_ASAP7_75t_R + PLACED ( 110008 540 ) N ;
    - flop2 SDFHx1_ASAP7_75t_R + PLACED ( 120008 810 ) FS ;
    - near_macro BUFx2_ASAP7_75t_R + PLACED ( 30024 46440 ) N ;
    - tap0 TAPCELL_ASAP7_75t_R + PLACED ( 150012 540 ) N ;
END COMPONENTS
PINS 8 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -84 -12 ) ( 0 12 )
        + PLACED ( 182000 10000 ) N ;
    - test_clock + NET test_clock + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -84 -12 ) ( 0 12 )
        + PLACED ( 182000 11000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -84 -12 ) ( 0 12 )
        + PLACED ( 182000 4000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -84 -12 ) ( 0 12 )
        + PLACED ( 182000 5000 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -84 -12 ) ( 0 12 )
        + PLACED ( 182000 6000 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -84 -12 ) ( 0 12 )
        + PLACED ( 182000 7000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -84 ) ( 12 0 )
        + PLACED ( 150000 90000 ) N ;
    - ready + NET ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -84 -12 ) ( 0 12 )
        + PLACED ( 182000 8000 ) N ;
END PINS
NETS 8 ;
    - clk_core ( PIN clk_core ) ( flop0 CLK ) ( flop2 CLK ) ;
    - test_clock ( PIN test_clock ) ( flop1 CLK ) ;
    - scan_en ( PIN scan_en ) ( flop0 SE ) ( flop1 SE ) ( flop2 SE ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop0 SI ) ;
    - chain0_0 ( flop0 QN ) ( flop1 SI ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( flop1 QN ) ;
    - scan_in[1] ( PIN scan_in[1] ) ( flop2 SI ) ;
    - ready ( PIN ready ) ( near_macro Y )
      + ROUTED M6 ( 181000 8000 ) ( 182000 * ) ;
END NETS
END DESIGN
