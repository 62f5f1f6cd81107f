VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sfa ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 8 ;
    - u_report.valid_q SDFHx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - u_report.g1 NAND2xp5_ASAP7_75t_SL + PLACED ( 2160 1080 ) N ;
    - u_report.g2 INVx2_ASAP7_75t_SL + PLACED ( 2700 1080 ) N ;
    - u_report.g3 AO21x1_ASAP7_75t_L + PLACED ( 3240 1080 ) N ;
    - u_report.g4 BUFx2_ASAP7_75t_SL + PLACED ( 4320 1080 ) N ;
    - u_report.g5 XOR2xp5_ASAP7_75t_R + PLACED ( 5400 1080 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 1080 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + FIXED ( 0 2160 ) FS ;
END COMPONENTS
END DESIGN
