VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO pdcp_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 50 BY 30 ;
END pdcp_slice

END LIBRARY
