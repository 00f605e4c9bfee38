VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN kudu_sgw ;
UNITS DISTANCE MICRONS 4000 ;
DIEAREA ( 0 0 ) ( 40000 10800 ) ;
COMPONENTS 12 ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 4320 4320 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_R + FIXED ( 4320 5400 ) FS ;
    - u_ram fakeram_256x64 + FIRM ( 8640 4320 ) N ;
    - flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 5184 4320 ) N ;
    - flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 5184 5400 ) FS ;
    - buffer_0 BUFx2_ASAP7_75t_L + PLACED ( 10368 4320 ) N ;
    - gate_0 NAND2xp5_ASAP7_75t_SL + PLACED ( 11232 4320 ) N ;
    - gate_1 AOI21xp5_ASAP7_75t_SL + PLACED ( 12096 4320 ) N ;
    - gate_2 INVx1_ASAP7_75t_SL + PLACED ( 12960 4320 ) N ;
    - gate_3 NOR2xp33_ASAP7_75t_R + PLACED ( 11232 5400 ) FS ;
    - gate_4 OA21x2_ASAP7_75t_R + PLACED ( 12096 5400 ) FS ;
    - fill_0 FILLER_ASAP7_75t_R + PLACED ( 13824 5400 ) FS ;
END COMPONENTS
END DESIGN
