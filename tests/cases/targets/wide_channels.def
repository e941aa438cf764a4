VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rename ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 290880 178740 ) ;
COMPONENTS 8 ;
    - u_tile_0 rename_tile + FIXED ( 0 115020 ) FS ;
    - u_tile_1 rename_tile + FIXED ( 75720 115020 ) FS ;
    - u_tile_2 rename_tile + FIXED ( 151440 115020 ) FS ;
    - u_tile_3 rename_tile + FIXED ( 227160 115020 ) FS ;
    - u_tile_4 rename_tile + FIXED ( 0 0 ) N ;
    - u_tile_5 rename_tile + FIXED ( 71820 0 ) N ;
    - u_tile_6 rename_tile + FIXED ( 143640 0 ) N ;
    - u_tile_7 rename_tile + FIXED ( 215460 0 ) N ;
END COMPONENTS
END DESIGN
