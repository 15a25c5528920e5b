# floorplan_check_bad.def : partition that misses its floorplan and scan targets
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN obmc_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100320 52920 ) ;
ROW row_0 CoreSite 4800 7560 N DO 189 BY 1 STEP 480 0 ;
ROW row_1 CoreSite 4800 11340 FS DO 189 BY 1 STEP 480 0 ;
TRACKS Y 210 DO 125 STEP 420 LAYER Metal5 ;
COMPONENTS 2 ;
    - u_flop sg13g2_dfrbp_1 + PLACED ( 9600 7560 ) N ;
    - u_scan sg13g2_sdfrbp_1 + PLACED ( 40320 7560 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( 0 -100 ) ( 600 100 )
        + FIXED ( 0 20000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -600 ) ( 100 0 )
        + FIXED ( 30000 52920 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -600 ) ( 100 0 )
        + FIXED ( 31000 52920 ) N ;
END PINS
NETS 4 ;
    - clk ( PIN clk ) ( u_flop CLK ) ( u_scan CLK ) + USE CLOCK ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_scan SCD ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_flop Q ) + USE SIGNAL ;
    - state ( u_scan Q ) ( u_flop D ) + USE SIGNAL
      + ROUTED TopMetal1 ( 41000 9000 ) ( 41000 30000 ) ;
END NETS
END DESIGN
