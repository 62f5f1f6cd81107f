VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sfa ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 40000 ) ;
COMPONENTS 11 ;
    - root_pad BUFx4_ASAP7_75t_SL + PLACED ( 2000 9990 ) N ;
    - gate_0 ICGx4_ASAP7_75t_SL + PLACED ( 6000 9990 ) N ;
    - u_macro fakeregfile_128x64 + FIXED ( 40000 2000 ) N ;
    - core_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 10000 9990 ) N ;
    - core_flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 12000 9990 ) N ;
    - u_apb.det_threshold\[0\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLACED ( 14000 9990 ) N ;
    - apb_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 2000 30240 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 16000 9990 ) N ;
    - hold2 BUFx2_ASAP7_75t_R + PLACED ( 18000 9990 ) N ;
    - logic_0 NAND2xp33_ASAP7_75t_R + PLACED ( 20000 9990 ) N ;
    - FILLER_0_0 DECAPx10_ASAP7_75t_R + PLACED ( 22000 9990 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 0 10000 ) N ;
    - apb_pclk + NET apb_pclk + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 2000 40000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 0 20000 ) N ;
END PINS
NETS 8 ;
    - clk ( PIN clk ) ( root_pad A ) + USE CLOCK ;
    - clock_feed ( root_pad Y ) ( gate_0 CLK ) ( u_macro wclk ) ( u_macro rclk ) + USE CLOCK ;
    - clock_gated ( gate_0 GCLK ) ( core_flop_0 CLK ) ( core_flop_1 CLK )
      ( u_apb.det_threshold\[0\]$_DFFE_PP_ CLK ) + USE CLOCK ;
    - apb_pclk ( PIN apb_pclk ) ( apb_flop_0 CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( gate_0 SE ) ( core_flop_0 SE ) ( core_flop_1 SE ) + USE SIGNAL ;
    - flop_0_out ( core_flop_0 QN ) ( hold1 A ) ( logic_0 A ) + USE SIGNAL ;
    - hold_mid ( hold1 Y ) ( hold2 A ) + USE SIGNAL ;
    - flop_1_in ( hold2 Y ) ( core_flop_1 D ) ( logic_0 B ) + USE SIGNAL ;
END NETS
END DESIGN
