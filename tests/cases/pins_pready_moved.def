VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rename ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 279180 178740 ) ;
PINS 4 ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M9 ( -900 -20 ) ( 900 20 )
        + LAYER M9 ( -900 -178720 ) ( 900 -178680 )
        + FIXED ( 7700 178720 ) N ;
    - apb_pclk + NET apb_pclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -128 -16 ) ( 128 16 )
        + FIXED ( 128 70160 ) N ;
    - apb_pready + NET apb_pready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -128 -12 ) ( 128 12 )
        + FIXED ( 128 82476 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -128 ) ( 16 128 )
        + FIXED ( 1168 128 ) N ;
END PINS
END DESIGN
