VERSION 5.8 ;
DESIGN eqs_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 320000 200000 ) ;
COMPONENTS 2 ;
    - u_buffer.g_bank\[0\].g_slice\[0\].u_data.u_macro fakeram_256x128 + FIXED ( 40000 2160 ) FN ;
    - u_buffer.g_bank\[0\].u_data.u_macro fakeram7_256x256 + FIXED ( 80000 2160 ) N ;
END COMPONENTS
END DESIGN
