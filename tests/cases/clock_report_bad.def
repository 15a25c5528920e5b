# clock_report_bad.def : clock tree that misses the insertion and skew limits
# One flop sits behind a chain of twelve delay cells, another on the port.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_report_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 30240 ) ;

COMPONENTS 14 ;
    - delay0 sg13g2_dlygate4sd3_1 + PLACED ( 10080 3780 ) N ;
    - delay1 sg13g2_dlygate4sd3_1 + PLACED ( 18240 3780 ) N ;
    - delay2 sg13g2_dlygate4sd3_1 + PLACED ( 26400 3780 ) N ;
    - delay3 sg13g2_dlygate4sd3_1 + PLACED ( 34560 3780 ) N ;
    - delay4 sg13g2_dlygate4sd3_1 + PLACED ( 42720 3780 ) N ;
    - delay5 sg13g2_dlygate4sd3_1 + PLACED ( 50880 3780 ) N ;
    - delay6 sg13g2_dlygate4sd3_1 + PLACED ( 59040 3780 ) N ;
    - delay7 sg13g2_dlygate4sd3_1 + PLACED ( 67200 3780 ) N ;
    - delay8 sg13g2_dlygate4sd3_1 + PLACED ( 75360 3780 ) N ;
    - delay9 sg13g2_dlygate4sd3_1 + PLACED ( 83520 3780 ) N ;
    - delay10 sg13g2_dlygate4sd3_1 + PLACED ( 91680 3780 ) N ;
    - delay11 sg13g2_dlygate4sd3_1 + PLACED ( 99840 3780 ) N ;
    - early_flop sg13g2_dfrbpq_1 + PLACED ( 10080 11340 ) N ;
    - late_flop sg13g2_dfrbpq_1 + PLACED ( 100800 11340 ) N ;
END COMPONENTS

PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal2 ( -100 0 ) ( 100 260 ) + PLACED ( 5040 0 ) N ;
END PINS

NETS 13 ;
    - clk ( PIN clk ) ( delay0 A ) ( early_flop CLK ) + USE CLOCK ;
    - chain1 ( delay0 X ) ( delay1 A ) + USE CLOCK ;
    - chain2 ( delay1 X ) ( delay2 A ) + USE CLOCK ;
    - chain3 ( delay2 X ) ( delay3 A ) + USE CLOCK ;
    - chain4 ( delay3 X ) ( delay4 A ) + USE CLOCK ;
    - chain5 ( delay4 X ) ( delay5 A ) + USE CLOCK ;
    - chain6 ( delay5 X ) ( delay6 A ) + USE CLOCK ;
    - chain7 ( delay6 X ) ( delay7 A ) + USE CLOCK ;
    - chain8 ( delay7 X ) ( delay8 A ) + USE CLOCK ;
    - chain9 ( delay8 X ) ( delay9 A ) + USE CLOCK ;
    - chain10 ( delay9 X ) ( delay10 A ) + USE CLOCK ;
    - chain11 ( delay10 X ) ( delay11 A ) + USE CLOCK ;
    - chain12 ( delay11 X ) ( late_flop CLK ) + USE CLOCK ;
END NETS

END DESIGN
