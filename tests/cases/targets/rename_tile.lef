VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO rename_tile
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 63.72 BY 63.72 ;
END rename_tile

END LIBRARY
