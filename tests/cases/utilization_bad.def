# utilization_bad.def : level without rows
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN utilization_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 1 ;
    - u_inv sg13g2_inv_1 + PLACED ( 4800 3780 ) N ;
END COMPONENTS
END DESIGN
