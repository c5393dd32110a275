VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pin_order_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
PINS 11 ;
    - mesh_req_in_valid + NET mesh_req_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -84 ) ( 12 0 )
        + FIXED ( 1000 10000 ) N ;
    - mesh_req_in_flit[1] + NET mesh_req_in_flit[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -12 -84 ) ( 12 0 )
        + FIXED ( 2000 10000 ) N ;
    - mesh_req_in_flit[0] + NET mesh_req_in_flit[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -84 ) ( 12 0 )
        + FIXED ( 3000 10000 ) N ;
    - mesh_agent_id + NET mesh_agent_id + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M8 ( -12 -84 ) ( 12 0 )
        + FIXED ( 4000 10000 ) N ;
    - mesh_dat_in_valid + NET mesh_dat_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -84 ) ( 12 0 )
        + FIXED ( 5000 10000 ) N ;
    - mesh_cold_rst_n + NET mesh_cold_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -12 -84 ) ( 12 0 )
        + FIXED ( 6000 10000 ) N ;
    - reg_req + NET reg_req + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -12 -84 ) ( 12 0 )
        + FIXED ( 15000 10000 ) N ;
    - mesh_clk + NET mesh_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + FIXED ( 12000 0 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + FIXED ( 14000 0 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -12 0 ) ( 12 84 )
        + FIXED ( 16000 0 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M7 ( -16 0 ) ( 16 10000 )
        + FIXED ( 18000 0 ) N ;
END PINS
NETS 10 ;
    - mesh_cold_rst_n ( PIN mesh_cold_rst_n ) + USE SIGNAL ;
    - mesh_req_in_valid ( PIN mesh_req_in_valid ) + USE SIGNAL ;
    - mesh_req_in_flit[1] ( PIN mesh_req_in_flit[1] ) + USE SIGNAL ;
    - mesh_req_in_flit[0] ( PIN mesh_req_in_flit[0] ) + USE SIGNAL ;
    - mesh_agent_id ( PIN mesh_agent_id ) + USE SIGNAL ;
    - mesh_dat_in_valid ( PIN mesh_dat_in_valid ) + USE SIGNAL ;
    - reg_req ( PIN reg_req ) + USE SIGNAL ;
    - mesh_clk ( PIN mesh_clk ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) + USE SIGNAL ;
    - test_mode ( PIN test_mode ) + USE SIGNAL ;
END NETS
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) + USE POWER ;
END SPECIALNETS
END DESIGN
