VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN garble_resolver ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2659200 1670760 ) ;
PINS 7 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -1100 -820 ) ( 1100 820 )
        + LAYER TopMetal1 ( -1100 -1669940 ) ( 1100 -1668300 )
        + LAYER TopMetal1 ( -1100 -1669940 ) ( 1100 820 )
        + LAYER TopMetal1 ( -51100 -820 ) ( -48900 820 )
        + LAYER TopMetal1 ( -51100 -1669940 ) ( -48900 -1668300 )
        + LAYER TopMetal1 ( -51100 -1669940 ) ( -48900 820 )
        + FIXED ( 2638370 1669940 ) N ;
    - event_in[0] + NET event_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1479240 ) N ;
    - event_in[1] + NET event_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1480500 ) N ;
    - event_out[0] + NET event_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 2658840 1479240 ) N ;
    - event_out[1] + NET event_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 2658840 1480500 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1417440 1670400 ) N ;
    - reply_tvalid + NET reply_tvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2658840 1399860 ) N ;
END PINS
END DESIGN
