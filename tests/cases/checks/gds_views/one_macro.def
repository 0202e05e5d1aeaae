VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eqs_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 90000 90000 ) ;
COMPONENTS 2 ;
    - u_inverter INVx1_ASAP7_75t_L + PLACED ( 270 0 ) N ;
    - u_buffer.u_macro fakeram_256x128 + FIXED ( 2160 2160 ) N ;
END COMPONENTS
END DESIGN
