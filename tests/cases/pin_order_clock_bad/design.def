VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pin_order_clock_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
PINS 4 ;
    - mesh_req_in_valid + NET mesh_req_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -84 ) ( 12 0 )
        + FIXED ( 1000 10000 ) N ;
    - reg_clk + NET reg_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 0 ) ( 16 70 )
        + FIXED ( 4000 0 ) N ;
    - mesh_clk + NET mesh_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + FIXED ( 6000 0 ) N ;
    - reg_req + NET reg_req + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 0 ) ( 16 70 )
        + FIXED ( 6080 0 ) N ;
END PINS
NETS 4 ;
    - mesh_req_in_valid ( PIN mesh_req_in_valid ) + USE SIGNAL ;
    - reg_clk ( PIN reg_clk ) + USE CLOCK ;
    - mesh_clk ( PIN mesh_clk ) + USE CLOCK ;
    - reg_req ( PIN reg_req ) + USE SIGNAL ;
END NETS
END DESIGN
