VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sfa ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
COMPONENTS 6 ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 2000 9990 ) N ;
    - hold2 BUFx4_ASAP7_75t_R + PLACED ( 4000 9990 ) N ;
    - hold3 BUFx2_ASAP7_75t_SL + PLACED ( 6000 9990 ) N ;
    - u_apb.det_threshold\[0\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLACED ( 8000 9990 ) N ;
    - u_apb.share_threshold\[0\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLACED ( 12000 9990 ) N ;
    - rebuffer1 BUFx2_ASAP7_75t_R + PLACED ( 16000 9990 ) N ;
END COMPONENTS
END DESIGN
