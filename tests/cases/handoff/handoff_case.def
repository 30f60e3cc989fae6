# ============================================================================
# handoff_case.def : small routed layout for the hand-off check
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN handoff_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 8640 ) ;

PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -200 -12 ) ( 200 12 )
        + FIXED ( 200 4320 ) N ;
    - data_in[0] + NET data_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + FIXED ( 5400 200 ) N ;
    - data_out[0] + NET data_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + FIXED ( 5400 8440 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -5400 -144 ) ( 5400 144 )
        + FIXED ( 5400 2160 ) N ;
END PINS

SPECIALNETS 1 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED M6 288 + SHAPE STRIPE ( 0 2160 ) ( 10800 2160 ) ;
END SPECIALNETS

NETS 3 ;
    - clk ( PIN clk ) + USE SIGNAL
      + ROUTED M4 ( 0 4320 ) ( 2000 4320 ) ;
    - data_in[0] ( PIN data_in[0] ) + USE SIGNAL
      + ROUTED M5 ( 5400 0 ) ( 5400 2000 ) ;
    - data_out[0] ( PIN data_out[0] ) + USE SIGNAL
      + ROUTED M5 ( 5400 6640 ) ( 5400 8640 ) ;
END NETS

END DESIGN
