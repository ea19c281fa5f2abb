# Tie load bad input: the low net carries eight sg13g2_buf_16 inputs and 180 fF of wire
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tie_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 40000 ) ;
COMPONENTS 12 ;
- low_tie sg13g2_tielo + PLACED ( 48000 3780 ) N ;
- high_tie sg13g2_tiehi + PLACED ( 48000 26460 ) FS ;
- low_load_0 sg13g2_buf_16 + PLACED ( 2000 11340 ) N ;
- low_load_1 sg13g2_buf_16 + PLACED ( 26000 11340 ) N ;
- low_load_2 sg13g2_buf_16 + PLACED ( 50000 11340 ) N ;
- low_load_3 sg13g2_buf_16 + PLACED ( 74000 11340 ) N ;
- low_load_4 sg13g2_buf_16 + PLACED ( 2000 15120 ) FS ;
- low_load_5 sg13g2_buf_16 + PLACED ( 26000 15120 ) FS ;
- low_load_6 sg13g2_buf_16 + PLACED ( 50000 15120 ) FS ;
- low_load_7 sg13g2_buf_16 + PLACED ( 74000 15120 ) FS ;
- high_load_0 sg13g2_buf_1 + PLACED ( 44000 30240 ) N ;
- high_load_1 sg13g2_buf_1 + PLACED ( 50000 30240 ) N ;
END COMPONENTS
NETS 2 ;
- low ( low_tie L_LO ) ( low_load_0 A ) ( low_load_1 A ) ( low_load_2 A ) ( low_load_3 A ) ( low_load_4 A ) ( low_load_5 A ) ( low_load_6 A ) ( low_load_7 A ) ;
- high ( high_tie L_HI ) ( high_load_0 A ) ( high_load_1 A ) ;
END NETS
END DESIGN
