VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN remap_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 540 ) ;
ROW ROW_0 asap7sc7p5t 0 0 FS DO 200 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 2160 0 ) N ;
    - logic_drive BUFx2_ASAP7_75t_R + PLACED ( 4320 0 ) N ;
    - hold_1 BUFx2_ASAP7_75t_R + PLACED ( 6480 0 ) N ;
    - hold_2 BUFx2_ASAP7_75t_R + PLACED ( 8640 0 ) N ;
END COMPONENTS
PINS 2 ;
    - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL ;
    - scan_out + NET scan_tied + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 6 ;
    - scan_in ( PIN scan_in ) ( flop_0 SI ) ;
    - first_out ( flop_0 QN ) ( logic_drive A ) ( hold_1 A ) ;
    - logic ( logic_drive Y ) ( flop_0 D ) ;
    - padded ( hold_1 Y ) ( hold_2 A ) ;
    - second_in ( hold_2 Y ) ( flop_1 SI ) ;
    - scan_out ( flop_1 QN ) ( flop_1 D ) ;
END NETS
END DESIGN
