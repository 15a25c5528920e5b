# rule_report_bad.def : one exception of each manufacturability rule
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rule_report_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 20000 ) ;
ROW row_0 CoreSite 0 0 N DO 125 BY 1 STEP 480 0 ;
ROW row_1 CoreSite 0 3780 FS DO 125 BY 1 STEP 480 0 ;
COMPONENTS 4 ;
    - u_mux sg13g2_mux4_1 + PLACED ( 4800 0 ) N ;
    - u_inv sg13g2_inv_1 + PLACED ( 14880 0 ) N ;
    - u_buf sg13g2_buf_4 + PLACED ( 4800 3780 ) FS ;
    - u_flop sg13g2_dfrbp_1 + PLACED ( 20160 3780 ) FS ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 0 ) ( 100 500 )
        + FIXED ( 1000 0 ) N ;
END PINS
NETS 3 ;
    - clk ( PIN clk ) ( u_buf A ) + USE CLOCK
      + ROUTED Metal2 ( 1000 0 ) ( 1000 5000 ) ;
    - clk_leaf ( u_buf X ) ( u_flop CLK ) + USE CLOCK ;
    - feed ( u_mux X ) ( u_inv A ) + USE SIGNAL
      + ROUTED Metal5 ( 5000 1680 ) ( 30000 1680 ) ;
END NETS
END DESIGN
