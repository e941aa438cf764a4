VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_heavy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 2700 ) ;
COMPONENTS 6 ;
    - u0 INVx1_ASAP7_75t_SL + PLACED ( 1080 540 ) N ;
    - u1 NAND2xp5_ASAP7_75t_SL + PLACED ( 2160 540 ) N ;
    - u2 BUFx2_ASAP7_75t_R + PLACED ( 3240 540 ) N ;
    - u3 DFFHQNx1_ASAP7_75t_L + PLACED ( 4320 540 ) N ;
    - u4 NOR2xp33_ASAP7_75t_SL + PLACED ( 8640 540 ) N ;
    - tap TAPCELL_ASAP7_75t_R + PLACED ( 540 540 ) N ;
END COMPONENTS
END DESIGN
