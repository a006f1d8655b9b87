VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO test_block
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 2.16 BY 1.08 ;
END test_block

END LIBRARY
