VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO corr_tile
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 133.002 BY 89.64 ;
END corr_tile

END LIBRARY
