VERSION 5.8 ;
DESIGN clos_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 60000 ) ;
COMPONENTS 3 ;
    - u_tile clos_tile + FIXED ( 5000 5000 ) N ;
    - u_cell BUFx2_ASAP7_75t_L + PLACED ( 49000 29900 ) N ;
    - u_other INVx1_ASAP7_75t_L + PLACED ( 51000 29900 ) N ;
END COMPONENTS
NETS 1 ;
    - n1 ( u_cell Y ) ( u_other A ) ;
END NETS
END DESIGN
