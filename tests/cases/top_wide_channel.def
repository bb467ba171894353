VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clos_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 505048 354240 ) ;
COMPONENTS 11 ;
    - gen_tile\[0\].u_tile clos_tile + FIXED ( 5760 6480 ) N ;
    - gen_tile\[1\].u_tile clos_tile + FIXED ( 130032 6480 ) N ;
    - gen_tile\[2\].u_tile clos_tile + FIXED ( 254880 6480 ) N ;
    - gen_tile\[3\].u_tile clos_tile + FIXED ( 383656 6480 ) N ;
    - gen_tile\[4\].u_tile clos_tile + FIXED ( 5760 252456 ) FS ;
    - gen_tile\[5\].u_tile clos_tile + FIXED ( 130032 252456 ) FS ;
    - gen_tile\[6\].u_tile clos_tile + FIXED ( 254880 252456 ) FS ;
    - gen_tile\[7\].u_tile clos_tile + FIXED ( 379152 252456 ) FS ;
    - link_buffer BUFx2_ASAP7_75t_SL + PLACED ( 200000 180000 ) N ;
    - clock_root BUFx24_ASAP7_75t_SL + PLACED ( 250000 180000 ) N ;
    - tap TAPCELL_ASAP7_75t_L + FIXED ( 1080 180000 ) N ;
END COMPONENTS
END DESIGN
