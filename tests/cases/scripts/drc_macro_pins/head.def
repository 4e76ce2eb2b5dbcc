VERSION 5.8 ;
DESIGN mla_head ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 2 ;
    - u_ram ram_tiny + FIXED ( 5000 4000 ) N ;
    - u_inv INVx1_ASAP7_75t_R + PLACED ( 1000 1000 ) N ;
END COMPONENTS
END DESIGN
