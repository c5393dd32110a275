# A pin whose port holds a via, which the check does not read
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
  PIN mesh_agent_id[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  148.224 150.32 148.256 150.39 ;
      VIA 148.24 150.355 VIA67 ;
    END
  END mesh_agent_id[0]
END inveruno_cfa
END LIBRARY
