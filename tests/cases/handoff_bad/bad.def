# bad.def : a small block whose abstract and views the hand-off check must fail
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20160 16800 ) ;

PINS 3 ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal3 ( 0 -100 ) ( 720 100 ) + PLACED ( 0 3780 ) N ;
    - b + NET b + DIRECTION OUTPUT + USE SIGNAL
      + LAYER Metal3 ( -720 -100 ) ( 0 100 ) + PLACED ( 20160 8400 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal2 ( -100 0 ) ( 100 720 ) + PLACED ( 10080 0 ) N ;
END PINS

END DESIGN
