VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN occ ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 40000 ) ;
PINS 9 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 5012 42 ) N ;
    - clk_reg + NET clk_reg + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 6020 42 ) N ;
    - m_axis_tready + NET m_axis_tready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 19958 20012 ) N ;
    - rst_core_n + NET rst_core_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 7028 42 ) N ;
    - s_axis_tready + NET s_axis_tready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 20012 ) N ;
    - m_axis_tvalid + NET m_axis_tvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 19958 21020 ) N ;
    - reg_ack + NET reg_ack + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 8036 42 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -6000 -19000 ) ( -4400 19000 )
        + LAYER M8 ( -9000 -10000 ) ( 9000 -8400 )
        + FIXED ( 10000 20000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M9 ( 4000 -19000 ) ( 5600 19000 )
        + LAYER M8 ( -9000 10000 ) ( 9000 11600 )
        + FIXED ( 10000 20000 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED M1 72 + SHAPE FOLLOWPIN ( 0 270 ) ( 20000 270 )
      NEW M9 1600 + SHAPE STRIPE ( 4800 1000 ) ( 4800 39000 )
      NEW M8 1600 + SHAPE STRIPE ( 1000 10800 ) ( 19000 10800 ) ;
    - VSS ( PIN VSS ) + USE GROUND
      + ROUTED M1 72 + SHAPE FOLLOWPIN ( 0 1350 ) ( 20000 1350 )
      NEW M9 1600 + SHAPE STRIPE ( 14800 1000 ) ( 14800 39000 )
      NEW M8 1600 + SHAPE STRIPE ( 1000 30800 ) ( 19000 30800 ) ;
END SPECIALNETS
NETS 1 ;
    - m_axis_tready ( PIN m_axis_tready )
      + ROUTED M4 ( 19958 20012 ) ( 12000 * )
      NEW M3 ( 12000 20012 ) ( * 15000 )
      NEW M2 ( 12000 15000 ) ( 9000 * )
      NEW M5 ( 9000 15000 ) ( * 12000 )
      NEW M6 ( 9000 12000 ) ( 8000 * )
      NEW M7 ( 8000 12000 ) ( * 11000 ) ;
END NETS
END DESIGN
