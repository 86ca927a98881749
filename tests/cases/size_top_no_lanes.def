# A placed top with its eight SRAMs and a few cells but no lane instance.
# count_cells.py must fail it, since it can't count the lanes' cells.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cal_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 200000 ) ;
COMPONENTS 11 ;
    - u_buffer BUFx2_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - u_inverter INVx1_ASAP7_75t_R + PLACED ( 3240 1080 ) N ;
    - u_tap TAPCELL_ASAP7_75t_R + FIXED ( 4320 1080 ) N ;
    - u_sram_0 fakeram7_256x32 + FIXED ( 10000 100000 ) N ;
    - u_sram_1 fakeram7_256x32 + FIXED ( 55000 100000 ) N ;
    - u_sram_2 fakeram7_256x32 + FIXED ( 100000 100000 ) N ;
    - u_sram_3 fakeram7_256x32 + FIXED ( 145000 100000 ) N ;
    - u_sram_4 fakeram7_256x32 + FIXED ( 190000 100000 ) N ;
    - u_sram_5 fakeram7_256x32 + FIXED ( 235000 100000 ) N ;
    - u_sram_6 fakeram7_256x32 + FIXED ( 280000 100000 ) N ;
    - u_sram_7 fakeram7_256x32 + FIXED ( 325000 100000 ) N ;
END COMPONENTS
END DESIGN
