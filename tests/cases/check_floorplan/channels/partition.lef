# Outline of the partition as the top reads it, without pins
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO dematch
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN dematch 0 0 ;
  SIZE 130.734 BY 97.2 ;
END dematch

END LIBRARY
