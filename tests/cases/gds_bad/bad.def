VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gds_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 2 ;
- u_inv INVx1_ASAP7_75t_R + PLACED ( 1000 1080 ) N ;
- u_box no_such_block + PLACED ( 4000 4000 ) N ;
END COMPONENTS
END DESIGN
