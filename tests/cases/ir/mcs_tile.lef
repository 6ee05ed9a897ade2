VERSION 5.8 ;
MACRO mcs_tile
  CLASS BLOCK ;
  FOREIGN mcs_tile 0 0 ;
  ORIGIN 0 0 ;
  SIZE 73.872 BY 59.94 ;
END mcs_tile
END LIBRARY
