# ============================================================================
# pin_renamed.lef : data_out[0] named data_out[1]
# ============================================================================
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO handoff_case
  FOREIGN handoff_case 0 0 ;
  CLASS BLOCK ;
  SIZE 10.8 BY 8.64 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 4.308 0.4 4.332 ;
    END
  END clk
  PIN data_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  5.388 0 5.412 0.4 ;
    END
  END data_in[0]
  PIN data_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  5.388 8.24 5.412 8.64 ;
    END
  END data_out[1]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT  0 2.016 10.8 2.304 ;
    END
  END VDD
  OBS
    LAYER M4 ;
     RECT  0.5 0.5 10.3 8.14 ;
  END
END handoff_case

END LIBRARY
