VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN power_sources ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 100000 ) ;
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -150 -150 ) ( 150 150 )
        + PLACED ( 150 50000 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal2 ( -1000 -1100 ) ( 1000 1100 )
        + LAYER TopMetal2 ( -199000 -1100 ) ( 1000 1100 )
        + LAYER TopMetal2 ( -1000 -51100 ) ( 1000 -48900 )
        + LAYER TopMetal2 ( -199000 -51100 ) ( 1000 -48900 )
        + LAYER TopMetal1 ( -150000 10360 ) ( -147800 12000 )
        + FIXED ( 199000 80000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal2 ( -1000 -1100 ) ( 1000 1100 )
        + LAYER TopMetal2 ( -199000 -1100 ) ( 1000 1100 )
        + LAYER TopMetal2 ( -1000 -51100 ) ( 1000 -48900 )
        + LAYER TopMetal2 ( -199000 -51100 ) ( 1000 -48900 )
        + FIXED ( 199000 95000 ) N ;
END PINS
END DESIGN
