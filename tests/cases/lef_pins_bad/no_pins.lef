# Release 1.4 outline without its pins
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO inveruno_cfa
  FOREIGN inveruno_cfa 0 0 ;
  CLASS BLOCK ;
  SIZE 298.512 BY 150.39 ;
  OBS
    LAYER M1 ;
     RECT  0 0 298.512 150.39 ;
  END
END inveruno_cfa
END LIBRARY
