VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bismite_tdr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 168480 0 ) ( 168480 84240 ) ( 101088 84240 ) ( 101088 140400 ) ( 0 140400 ) ;
PINS 4 ;
- ret_valid + NET ret_valid + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -120 -12 ) ( 120 12 ) + FIXED ( 100968 112020 ) N ;
- desc_valid + NET desc_valid + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 40020 140280 ) N ;
- tex_valid + NET tex_valid + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M4 ( -120 -12 ) ( 120 12 ) + FIXED ( 120 40020 ) N ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -120 -12 ) ( 120 12 ) + FIXED ( 120 60012 ) N ;
END PINS
END DESIGN
