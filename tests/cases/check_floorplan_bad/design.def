VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN inveruno_cfa ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30000 20000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 500 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 500 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - u_stage_fill_check/u_macro fakeram7_64x21 + FIXED ( 5000 5000 ) FS ;
    - u_flop SDFHx1_ASAP7_75t_R + PLACED ( 4000 5000 ) N ;
END COMPONENTS
PINS 3 ;
    - mesh_req_in_valid + NET mesh_req_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 15012 42 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 20012 19958 ) N ;
    - mesh_clk + NET mesh_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M8 ( -20 -42 ) ( 20 42 )
        + FIXED ( 25000 42 ) N ;
END PINS
NETS 3 ;
    - mesh_req_in_valid ( PIN mesh_req_in_valid ) ( u_flop D ) + USE SIGNAL
      + ROUTED M8 ( 15012 500 ) ( 4200 500 ) ;
    - scan_en ( PIN scan_en ) ( u_flop SE ) + USE SIGNAL ;
    - mesh_clk ( PIN mesh_clk ) ( u_flop CLK ) + USE SIGNAL ;
END NETS
END DESIGN
