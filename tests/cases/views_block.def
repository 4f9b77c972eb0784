# written by tests/cases/views_cases.py
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN krabi_rlic ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 60000 ) ;
PINS 7 ;
- clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER Metal3 ( 0 0 ) ( 1200 200 )
  + FIXED ( 0 19900 ) N ;
- rst_core_n + NET rst_core_n + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER Metal3 ( 0 0 ) ( 1200 200 )
  + FIXED ( 0 29900 ) N ;
- sym_valid + NET sym_valid + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER Metal2 ( 0 0 ) ( 200 1200 )
  + FIXED ( 29900 58800 ) N ;
- sym_ready + NET sym_ready + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER Metal2 ( 0 0 ) ( 200 1200 )
  + FIXED ( 49900 58800 ) N ;
- fe_valid + NET fe_valid + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER Metal2 ( 0 0 ) ( 200 1200 )
  + FIXED ( 49900 0 ) N ;
- VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
  + PORT + LAYER TopMetal2 ( 0 0 ) ( 100000 2200 )
  + FIXED ( 0 13600 ) N ;
- VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
  + PORT + LAYER TopMetal2 ( 0 0 ) ( 100000 2200 )
  + FIXED ( 0 51400 ) N ;
END PINS
END DESIGN
