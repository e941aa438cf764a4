VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO rename_tile
  FOREIGN rename_tile 0 0 ;
  CLASS BLOCK ;
  SIZE 63.72 BY 63.72 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  31.968 63.504 31.986 63.72 ;
    END
  END clk
  PIN ro_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  4.608 63.504 4.626 63.72 ;
    END
  END ro_data[0]
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT  0.54 60.693 63.18 60.981 ;
        RECT  0.54 55.293 63.18 55.581 ;
    END
  END VSS
END rename_tile

END LIBRARY
