VERSION 5.7 ;
MACRO ram_tiny
  CLASS BLOCK ;
  SIZE 4.000 BY 3.000 ;
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M4 ;
      RECT 0.048 0.000 3.900 0.096 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M4 ;
      RECT 0.048 0.384 3.900 0.480 ;
    END
  END VDD
  PIN D
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 0.000 1.000 0.048 1.024 ;
    END
  END D
END ram_tiny
END LIBRARY
