VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO channel_block
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 40 BY 80 ;
END channel_block
END LIBRARY
