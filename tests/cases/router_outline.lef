# Router outline for the layout check cases (no pins or obstructions)
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO router
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 117.018 BY 116.910 ;
  SYMMETRY X Y ;
END router

END LIBRARY
