# A placed lane of six cells, the lane half of the size count's bad input.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cal_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 6 ;
    - u_buffer BUFx2_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - u_hold HB1xp67_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - u_inverter INVx1_ASAP7_75t_R + PLACED ( 3240 1080 ) N ;
    - u_tap TAPCELL_ASAP7_75t_R + FIXED ( 4320 1080 ) N ;
    - u_fill FILLER_ASAP7_75t_R + PLACED ( 5400 1080 ) N ;
    - u_decap DECAPx1_ASAP7_75t_R + PLACED ( 6480 1080 ) N ;
END COMPONENTS
END DESIGN
