# Release 1.4 pins with each kind of difference once
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO inveruno_cfa
  FOREIGN inveruno_cfa 0 0 ;
  CLASS BLOCK ;
  SIZE 300.672 BY 150.39 ;
  PIN mesh_agent_id[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  148.224 150.32 148.256 150.39 ;
    END
  END mesh_agent_id[0]
  PIN mesh_agent_id[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  150.336 150.306 150.36 150.39 ;
    END
  END mesh_agent_id[1]
  PIN mesh_agent_id[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  148.672 150.32 148.704 150.39 ;
    END
  END mesh_agent_id[2]
  PIN mesh_agent_id[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  149.12 150.32 149.152 150.39 ;
    END
  END mesh_agent_id[4]
  PIN mesh_agent_id[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  149.328 150.306 149.352 150.39 ;
    END
  END mesh_agent_id[5]
  PIN mesh_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  146.496 0 146.656 0.16 ;
    END
  END mesh_clk
  PIN mesh_cold_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  132.48 0 132.528 0.084 ;
    END
  END mesh_cold_rst_n
  PIN mesh_dat_in_credit
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  223.104 150.32 223.136 150.39 ;
    END
  END mesh_dat_in_credit
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  285.77 1.071 286.09 149.35 ;
        RECT  296.57 1.071 296.89 149.35 ;
    END
    PORT
      LAYER M9 ;
        RECT  291.17 1.071 291.49 149.35 ;
    END
  END VDD
  OBS
    LAYER M1 ;
     RECT  0 0 300.672 150.39 ;
  END
END inveruno_cfa
END LIBRARY
