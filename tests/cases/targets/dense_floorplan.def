VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dense_floorplan ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 6480 1620 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 100 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - f0 SDFHx1_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - f1 SDFHx1_ASAP7_75t_R + PLACED ( 540 810 ) FS ;
    - f2 SDFHx1_ASAP7_75t_R + PLACED ( 1890 540 ) N ;
    - f3 SDFHx1_ASAP7_75t_R + PLACED ( 1890 810 ) FS ;
    - u0 NAND2xp5_ASAP7_75t_R + PLACED ( 3240 540 ) N ;
    - u1 INVx2_ASAP7_75t_R + PLACED ( 3240 810 ) FS ;
    - tap0 TAPCELL_ASAP7_75t_R + PLACED ( 5886 540 ) N ;
    - tap1 TAPCELL_ASAP7_75t_R + PLACED ( 5886 810 ) FS ;
END COMPONENTS
END DESIGN
