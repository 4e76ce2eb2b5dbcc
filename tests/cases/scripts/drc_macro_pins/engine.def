VERSION 5.8 ;
DESIGN engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 60000 ) ;
COMPONENTS 3 ;
    - u_head_0 mla_head + FIXED ( 1000 2000 ) N ;
    - u_head_1 mla_head + FIXED ( 1000 30000 ) FS ;
    - u_buf BUFx2_ASAP7_75t_R + PLACED ( 25000 1000 ) N ;
END COMPONENTS
END DESIGN
