VERSION 5.8 ;
MACRO ram_block
  CLASS BLOCK ;
  SIZE 30 BY 15 ;
END ram_block
END LIBRARY
