# Written by tests/cases/handoff_views/make_cases.py.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO occ
  FOREIGN occ 0 0 ;
  CLASS BLOCK ;
  SIZE 20.048 BY 40 ;
  PIN clk_core
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  5 0 5.024 0.084 ;
    END
  END clk_core
  PIN clk_reg
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  6.008 0 6.032 0.084 ;
    END
  END clk_reg
  PIN m_axis_tready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  19.916 20 20 20.024 ;
    END
  END m_axis_tready
  PIN rst_core_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  7.016 0 7.04 0.084 ;
    END
  END rst_core_n
  PIN s_axis_tready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 20 0.084 20.024 ;
    END
  END s_axis_tready
  PIN m_axis_tvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  19.916 21.008 20 21.032 ;
    END
  END m_axis_tvalid
  PIN reg_ack
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  8.024 0 8.048 0.084 ;
    END
  END reg_ack
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  4 1 5.6 39 ;
      LAYER M8 ;
        RECT  1 10 19 11.6 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  14 1 15.6 39 ;
      LAYER M8 ;
        RECT  1 30 19 31.6 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 0 20.048 40 ;
    LAYER M2 ;
     RECT  0 0 20.048 40 ;
    LAYER M3 ;
     RECT  0 0 20.048 40 ;
    LAYER M4 ;
     RECT  0 0 20.048 20 ;
     RECT  0.084 20 19.916 20.024 ;
     RECT  0 20.024 20.048 21.008 ;
     RECT  0 21.008 19.916 21.032 ;
     RECT  0 21.032 20.048 40 ;
    LAYER M5 ;
     RECT  0 0 5 0.084 ;
     RECT  5.024 0 6.008 0.084 ;
     RECT  6.032 0 7.016 0.084 ;
     RECT  7.04 0 8.024 0.084 ;
     RECT  8.048 0 20.048 0.084 ;
     RECT  0 0.084 20.048 40 ;
    LAYER M6 ;
     RECT  0 0 20.048 40 ;
    LAYER M7 ;
     RECT  0 0 20.048 40 ;
    LAYER M8 ;
     RECT  0 0 20.048 10 ;
     RECT  0 10 1 11.6 ;
     RECT  19 10 20.048 11.6 ;
     RECT  0 11.6 20.048 30 ;
     RECT  0 30 1 31.6 ;
     RECT  19 30 20.048 31.6 ;
     RECT  0 31.6 20.048 40 ;
    LAYER M9 ;
     RECT  0 0 20.048 1 ;
     RECT  0 1 4 39 ;
     RECT  5.6 1 14 39 ;
     RECT  15.6 1 20.048 39 ;
     RECT  0 39 20.048 40 ;
  END
END occ

END LIBRARY
