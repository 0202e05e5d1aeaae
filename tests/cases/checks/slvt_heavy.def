VERSION 5.8 ;
DESIGN eqs_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 320000 200000 ) ;
COMPONENTS 3 ;
    - _000001_ INVx1_ASAP7_75t_SL + PLACED ( 2160 2160 ) N ;
    - _000002_ NAND2x1_ASAP7_75t_SL + PLACED ( 4160 2160 ) N ;
    - _000003_ BUFx2_ASAP7_75t_L + PLACED ( 6160 2160 ) N ;
END COMPONENTS
END DESIGN
