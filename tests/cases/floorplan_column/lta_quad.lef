# Outline of the routed partition
VERSION 5.8 ;
MACRO lta_quad
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 88.02 BY 131.76 ;
END lta_quad
END LIBRARY
