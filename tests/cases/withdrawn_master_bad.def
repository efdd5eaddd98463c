VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fae_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 182000 90000 ) ;
COMPONENTS 3 ;
    - gen_bin\[0\].u_ram fakeram_256x128 + FIXED ( 540 47520 ) FN ;
    - gen_bin\[1\].u_ram fakeram_256x64 + FIXED ( 27260 47520 ) N ;
    - u_logic INVx1_ASAP7_75t_R + PLACED ( 60000 10000 ) N ;
END COMPONENTS
END DESIGN
