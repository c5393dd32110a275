VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN inveruno_cfa ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 12960 3240 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 200 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - clkbuf_0_mesh_clk BUFx4_ASAP7_75t_L + SOURCE TIMING + PLACED ( 1080 1080 ) N ;
    - u_gate.u_icg ICGx1_ASAP7_75t_R + PLACED ( 1620 1080 ) N ;
    - u_data.word\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 2700 1080 ) N ;
    - u_regs.nacks\[0\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_R + PLACED ( 4104 1080 ) N ;
    - u_bad.counter\[0\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_R + PLACED ( 5508 1080 ) N ;
    - u_bad.counter\[1\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_R + PLACED ( 6912 1080 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 8316 1080 ) N ;
    - clone12 NAND2xp33_ASAP7_75t_R + SOURCE TIMING + PLACED ( 1080 1350 ) FS ;
END COMPONENTS
PINS 2 ;
    - mesh_clk + NET mesh_clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 6480 42 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 7020 42 ) N ;
END PINS
NETS 4 ;
    - mesh_clk ( PIN mesh_clk ) ( clkbuf_0_mesh_clk A ) + USE CLOCK ;
    - clknet_0_mesh_clk ( clkbuf_0_mesh_clk Y ) ( u_gate.u_icg CLK ) ( u_regs.nacks\[0\]$_SDFF_PP0_ CLK )
      ( u_bad.counter\[0\]$_SDFF_PP0_ CLK ) ( u_bad.counter\[1\]$_SDFF_PP0_ CLK ) + USE CLOCK ;
    - gated_clk ( u_gate.u_icg GCLK ) ( u_data.word\[0\]$_DFF_P_ CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( u_gate.u_icg SE ) ( u_data.word\[0\]$_DFF_P_ SE ) ( u_regs.nacks\[0\]$_SDFF_PP0_ SE )
      ( u_bad.counter\[0\]$_SDFF_PP0_ SE ) ( u_bad.counter\[1\]$_SDFF_PP0_ SE ) ( hold1 A ) ( clone12 A ) + USE SIGNAL ;
END NETS
END DESIGN
