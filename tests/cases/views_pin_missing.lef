# written by tests/cases/views_cases.py
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO krabi_rlic
  FOREIGN krabi_rlic 0 0 ;
  CLASS BLOCK ;
  SIZE 100 BY 60 ;
  PIN clk_core
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 19.9 1.2 20.1 ;
    END
  END clk_core
  PIN rst_core_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 29.9 1.2 30.1 ;
    END
  END rst_core_n
  PIN sym_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  29.9 58.8 30.1 60 ;
    END
  END sym_valid
  PIN fe_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  49.9 0 50.1 1.2 ;
    END
  END fe_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal2 ;
        RECT  0 13.6 100 15.8 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal2 ;
        RECT  0 51.4 100 53.6 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
     RECT  0 0 100 60 ;
    LAYER Metal2 ;
     RECT  0 0 100 60 ;
    LAYER Metal3 ;
     RECT  0 0 100 60 ;
    LAYER Metal4 ;
     RECT  0 0 100 60 ;
    LAYER Metal5 ;
     RECT  0 0 100 60 ;
    LAYER TopMetal1 ;
     RECT  0 0 100 60 ;
    LAYER TopMetal2 ;
     RECT  0 0 100 60 ;
  END
END krabi_rlic
END LIBRARY
