VERSION 5.8 ;
DESIGN sfa ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
VIAS 1 ;
    - via8_9_800_96_1_2_114_114 + VIARULE M9_M8 + CUTSIZE 64 64  + LAYERS M8 V8 M9  + CUTSPACING 50 50  + ROWCOL 1 2  ;
END VIAS
COMPONENTS 2 ;
    - u_gate NAND2x1_ASAP7_75t_R + PLACED ( 1000 1080 ) N ;
    - u_flop SDFHx1_ASAP7_75t_R + PLACED ( 5000 1080 ) N ;
END COMPONENTS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M8 800 + SHAPE STRIPE ( 0 10000 ) ( 20000 10000 )
      NEW M9 800 + SHAPE STRIPE ( 10000 0 ) ( 10000 20000 )
      NEW M8 0 + SHAPE STRIPE ( 10000 10000 ) via8_9_800_96_1_2_114_114 ;
END SPECIALNETS
NETS 1 ;
    - n1 ( u_gate Y ) ( u_flop D )
      + ROUTED M2 18 ( 1200 1100 ) ( 1200 2000 ) VIA23
      NEW M3 18 ( 1200 2000 ) ( 5100 2000 ) VIA23
      NEW M2 18 ( 5100 2000 ) ( 5100 1100 ) ;
END NETS
END DESIGN
