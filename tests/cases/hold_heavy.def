VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hold_heavy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 48000 37800 ) ;
ROW ROW_0 CoreSite 4800 3780 N DO 80 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 4800 7560 FS DO 80 BY 1 STEP 480 0 ;
COMPONENTS 5 ;
    - hold1 sg13g2_dlygate4sd3_1 + PLACED ( 4800 3780 ) N ;
    - hold2 sg13g2_buf_1 + PLACED ( 14400 3780 ) N ;
    - u_flop sg13g2_dfrbp_1 + PLACED ( 4800 7560 ) FS ;
    - u_nand sg13g2_nand2_1 + PLACED ( 24000 7560 ) FS ;
    - u_inv sg13g2_inv_1 + PLACED ( 28800 7560 ) FS ;
END COMPONENTS
END DESIGN
