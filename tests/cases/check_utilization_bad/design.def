VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN inveruno_cfa ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4860 3240 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 50 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 50 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 50 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 50 BY 1 STEP 54 0 ;
COMPONENTS 16 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 1080 ) N ;
    - u_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 1188 1080 ) N ;
    - FILLER_0_0 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 2538 1080 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 2646 1080 ) N ;
    - FILLER_0_2 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 2754 1080 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 1350 ) FS ;
    - u_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 1188 1350 ) FS ;
    - FILLER_1_0 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 2538 1350 ) FS ;
    - FILLER_1_1 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 2646 1350 ) FS ;
    - FILLER_1_2 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 2754 1350 ) FS ;
    - u_flop2 SDFHx1_ASAP7_75t_R + PLACED ( 1080 1620 ) N ;
    - FILLER_2_0 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 2430 1620 ) N ;
    - FILLER_2_1 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 2538 1620 ) N ;
    - u_flop3 SDFHx1_ASAP7_75t_R + PLACED ( 1080 1890 ) FS ;
    - FILLER_3_0 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 2430 1890 ) FS ;
    - FILLER_3_1 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 2538 1890 ) FS ;
END COMPONENTS
END DESIGN
