# A lane outline with its faults on purpose: lane_clk on the top edge, the
# VDD pin on M6 and no cells or scan chains. check_floorplan.py must fail it.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cal_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 80784 81000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 1416 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 N DO 1416 BY 1 STEP 54 0 ;
PINS 5 ;
    - lane_clk + NET lane_clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 140 )
        + PLACED ( 40392 80860 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 140 )
        + PLACED ( 40008 80860 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 140 )
        + PLACED ( 20016 80860 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 140 )
        + PLACED ( 20208 80860 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -144 0 ) ( 144 1000 )
        + PLACED ( 40000 80000 ) N ;
END PINS
NETS 4 ;
    - lane_clk ( PIN lane_clk ) + USE CLOCK ;
    - core_clk ( PIN core_clk ) + USE CLOCK ;
    - scan_in[0] ( PIN scan_in[0] ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) + USE POWER ;
END SPECIALNETS
END DESIGN
