VERSION 5.8 ;
MACRO dac_channel
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 70.848 BY 125.28 ;
END dac_channel
END LIBRARY
