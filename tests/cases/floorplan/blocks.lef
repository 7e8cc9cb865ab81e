# ============================================================================
# blocks.lef: small slice outline for floorplan check cases
# ============================================================================
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO sge_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 20.0 BY 30.0 ;
END sge_slice

END LIBRARY
