VERSION 5.8 ;
DESIGN eqs_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 3623 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 197610 FS DO 3623 BY 1 STEP 54 0 ;
COMPONENTS 1 ;
    - _000001_ INVx1_ASAP7_75t_L + PLACED ( 2160 2160 ) N ;
END COMPONENTS
END DESIGN
