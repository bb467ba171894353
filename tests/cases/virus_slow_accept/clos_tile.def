VERSION 5.8 ;
DESIGN clos_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 20000 ) ( 30000 20000 ) ( 30000 15000 ) ( 40000 15000 ) ( 40000 0 ) ;
COMPONENTS 2 ;
    - u_cell BUFx2_ASAP7_75t_L + PLACED ( 9000 9900 ) N ;
    - u_other INVx1_ASAP7_75t_L + PLACED ( 11000 9900 ) N ;
END COMPONENTS
NETS 1 ;
    - n1 ( u_cell Y ) ( u_other A ) ;
END NETS
END DESIGN
