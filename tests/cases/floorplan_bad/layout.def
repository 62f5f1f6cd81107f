VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sfa ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 309582 254880 ) ;
ROW ROW_0_2 asap7sc7p5t 37422 2160 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_927_7 asap7sc7p5t 275670 252450 FS DO 588 BY 1 STEP 54 0 ;
COMPONENTS 27 ;
    - g_buffer\[0\].u_buffer.g_bank\[0\].u_bank.u_macro fakeram7_256x256 + FIXED ( 2160 168696 ) W ;
    - g_buffer\[0\].u_buffer.g_bank\[1\].u_bank.u_macro fakeram7_256x256 + FIXED ( 59410 168696 ) FS ;
    - g_buffer\[0\].u_buffer.g_bank\[2\].u_bank.u_macro fakeram7_256x256 + FIXED ( 92660 168696 ) S ;
    - g_buffer\[0\].u_buffer.g_bank\[3\].u_bank.u_macro fakeram7_256x256 + FIXED ( 149910 168696 ) FS ;
    - g_buffer\[0\].u_buffer.g_bank\[4\].u_bank.u_macro fakeram7_256x256 + FIXED ( 183160 168696 ) S ;
    - g_buffer\[0\].u_buffer.g_bank\[5\].u_bank.u_macro fakeram7_256x256 + FIXED ( 240410 168696 ) FS ;
    - g_buffer\[1\].u_buffer.g_bank\[0\].u_bank.u_macro fakeram7_256x256 + FIXED ( 2160 2160 ) FN ;
    - g_buffer\[1\].u_buffer.g_bank\[1\].u_bank.u_macro fakeram7_256x256 + FIXED ( 59410 2160 ) N ;
    - g_buffer\[1\].u_buffer.g_bank\[2\].u_bank.u_macro fakeram7_256x256 + FIXED ( 92660 2160 ) FN ;
    - g_buffer\[1\].u_buffer.g_bank\[3\].u_bank.u_macro fakeram7_256x256 + FIXED ( 149910 2160 ) N ;
    - g_buffer\[1\].u_buffer.g_bank\[4\].u_bank.u_macro fakeram7_256x256 + FIXED ( 183160 2160 ) FN ;
    - g_buffer\[1\].u_buffer.g_bank\[5\].u_bank.u_macro fakeram7_256x256 + FIXED ( 240410 2160 ) N ;
    - u_chest.u_macro fakeram_256x128 + FIXED ( 290702 2160 ) N ;
    - u_idft.g_bank\[0\].u_bank.u_macro fakeregfile_128x64 + FIXED ( 92780 110640 ) FN ;
    - u_idft.g_bank\[1\].u_bank.u_macro fakeregfile_128x64 + FIXED ( 117140 110640 ) N ;
    - u_idft.g_bank\[2\].u_bank.u_macro fakeregfile_128x64 + FIXED ( 139500 110640 ) FN ;
    - u_idft.g_bank\[3\].u_bank.u_macro fakeregfile_128x64 + FIXED ( 163860 110640 ) N ;
    - u_idft.g_bank\[4\].u_bank.u_macro fakeregfile_128x64 + FIXED ( 186220 110640 ) FN ;
    - u_idft.g_bank\[5\].u_bank.u_macro fakeregfile_128x64 + FIXED ( 210580 110640 ) N ;
    - u_metric.g_bank\[0\].u_bank.u_macro fakeregfile_128x64 + FIXED ( 232940 128928 ) FN ;
    - u_metric.g_bank\[1\].u_bank.u_macro fakeregfile_128x64 + FIXED ( 232940 92352 ) FN ;
    - u_metric.g_bank\[2\].u_bank.u_macro fakeregfile_128x64 + FIXED ( 261300 128928 ) N ;
    - u_metric.g_bank\[3\].u_bank.u_macro fakeregfile_128x64 + FIXED ( 261300 92352 ) N ;
    - u_twiddle.u_macro fakeram7_256x32 + FIXED ( 299062 168720 ) N ;
    - apb_reg\[0\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLACED ( 288792 158220 ) N ;
    - apb_reg\[10\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLACED ( 291600 190080 ) N ;
    - PHY_EDGE_ROW_0_2_Left_2522 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 37422 2160 ) N ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 154791 254880 ) S ;
    - re_valid + NET re_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 127440 ) E ;
    - rpt_valid + NET rpt_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 309582 127440 ) W ;
    - apb_psel + NET apb_psel + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 289582 254880 ) S ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 289582 0 ) N ;
END PINS
BLOCKAGES 8 ;
    - PLACEMENT + SOFT RECT ( 35410 2160 ) ( 59410 58160 ) ;
    - PLACEMENT + SOFT RECT ( 35410 196696 ) ( 59410 252720 ) ;
    - PLACEMENT + SOFT RECT ( 125910 2160 ) ( 149910 58160 ) ;
    - PLACEMENT + SOFT RECT ( 125910 196696 ) ( 149910 252720 ) ;
    - PLACEMENT + SOFT RECT ( 216410 2160 ) ( 240410 58160 ) ;
    - PLACEMENT + SOFT RECT ( 216410 196696 ) ( 240410 252720 ) ;
    - PLACEMENT + SOFT RECT ( 241300 150528 ) ( 261300 162528 ) ;
    - PLACEMENT + SOFT RECT ( 275660 232720 ) ( 287660 244720 ) ;
END BLOCKAGES
END DESIGN
