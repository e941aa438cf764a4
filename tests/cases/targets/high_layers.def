VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN high_layers ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 2 ;
    - u0 BUFx2_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - u1 BUFx2_ASAP7_75t_R + PLACED ( 10800 1080 ) N ;
END COMPONENTS
PINS 1 ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -9 ) ( 9 9 )
        + PLACED ( 1000 0 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M9 1600 + SHAPE STRIPE ( 0 5000 ) ( 20000 5000 ) ;
    - spare_feed ( * A ) + USE SIGNAL
      + ROUTED M8 1600 + SHAPE STRIPE ( 0 9000 ) ( 20000 9000 ) ;
END SPECIALNETS
NETS 2 ;
    - a ( PIN a ) ( u0 A ) + USE SIGNAL
      + ROUTED M3 ( 1000 0 ) ( * 1200 ) ;
    - n1 ( u0 Y ) ( u1 A ) + USE SIGNAL
      + ROUTED M2 ( 1200 1200 ) ( 2000 * )
      NEW M7 ( 2000 1200 ) ( 10000 * )
      NEW M8 ( 10000 1200 ) ( * 2000 ) ;
END NETS
END DESIGN
