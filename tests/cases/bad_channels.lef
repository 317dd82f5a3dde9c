# Slice outline for the channel check's failing case
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO hsd_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 140.4 BY 127.44 ;
  SYMMETRY X Y ;
END hsd_slice

END LIBRARY
