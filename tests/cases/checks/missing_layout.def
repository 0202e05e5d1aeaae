VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eqs_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 90000 ) ;
COMPONENTS 2 ;
    - u_inverter INVx1_ASAP7_75t_L + PLACED ( 270 0 ) N ;
    - u_buffer.u_macro fakeram7_256x256 + FIXED ( 2160 2160 ) N ;
END COMPONENTS
NETS 1 ;
    - data ( u_inverter Y )
      + ROUTED M2 ( 432 135 ) ( 1500 135 ) VIA23_stale
      NEW M3 ( 1500 135 ) ( 1500 2400 ) ;
END NETS
END DESIGN
