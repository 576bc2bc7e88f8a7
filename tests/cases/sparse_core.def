VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sparse_core ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 48000 37800 ) ;
ROW ROW_0 CoreSite 4800 3780 N DO 80 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 4800 7560 FS DO 80 BY 1 STEP 480 0 ;
COMPONENTS 2 ;
    - u_flop sg13g2_dfrbp_1 + PLACED ( 4800 3780 ) N ;
    - u_inv sg13g2_inv_1 + PLACED ( 28800 7560 ) FS ;
END COMPONENTS
END DESIGN
