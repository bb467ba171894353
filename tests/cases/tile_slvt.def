VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clos_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 10 ;
    - launch DFFHQNx1_ASAP7_75t_SL + PLACED ( 1080 1080 ) N ;
    - capture DFFHQNx1_ASAP7_75t_SL + PLACED ( 3240 1080 ) N ;
    - buffer BUFx2_ASAP7_75t_SL + PLACED ( 5400 1080 ) N ;
    - inverter INVx1_ASAP7_75t_SL + PLACED ( 6480 1080 ) N ;
    - gate NAND2xp5_ASAP7_75t_L + PLACED ( 1080 1350 ) FS ;
    - select AND2x2_ASAP7_75t_L + PLACED ( 2160 1350 ) FS ;
    - tie TIELOx1_ASAP7_75t_L + PLACED ( 3240 1350 ) FS ;
    - filler FILLER_ASAP7_75t_L + PLACED ( 4320 1350 ) FS ;
    - decap DECAPx1_ASAP7_75t_L + PLACED ( 5400 1350 ) FS ;
    - tap TAPCELL_ASAP7_75t_L + FIXED ( 7560 1350 ) FS ;
END COMPONENTS
END DESIGN
