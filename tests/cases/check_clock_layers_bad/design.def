VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_layers_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30000 10800 ) ;
COMPONENTS 7 ;
- root_buffer BUFx4_ASAP7_75t_L + PLACED ( 2000 2160 ) N ;
- macro_root BUFx4_ASAP7_75t_L + PLACED ( 6000 2160 ) N ;
- west_buffer BUFx4_ASAP7_75t_L + PLACED ( 12000 2160 ) N ;
- east_buffer BUFx4_ASAP7_75t_L + PLACED ( 20000 2160 ) N ;
- far_buffer BUFx4_ASAP7_75t_L + PLACED ( 26000 8100 ) N ;
- west_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 12000 5400 ) N ;
- east_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 26000 5400 ) N ;
END COMPONENTS
PINS 1 ;
- mesh_clk + NET mesh_clk + DIRECTION INPUT + USE CLOCK
  + LAYER M7 ( -16 0 ) ( 16 100 ) + PLACED ( 2104 0 ) N ;
END PINS
NETS 5 ;
- mesh_clk ( PIN mesh_clk ) ( root_buffer A ) ( macro_root A ) + USE CLOCK
  + ROUTED M7 ( 2104 50 ) ( * 2280 ) VIA67
  NEW M6 ( 2104 2280 ) VIA56
  NEW M5 ( 2104 2280 ) VIA45
  NEW M4 ( 2104 2280 ) VIA34
  NEW M3 ( 2104 2280 ) VIA23
  NEW M2 ( 2104 2280 ) VIA12
  NEW M7 ( 2104 2280 ) VIA78
  NEW M7 ( 2104 1000 ) VIA67
  NEW M6 ( 2104 1000 ) ( 6200 * ) VIA56
  NEW M5 ( 6200 1000 ) ( * 2280 ) VIA45
  NEW M4 ( 6200 2280 ) ( 6040 * ) VIA34
  NEW M3 ( 6040 2280 ) VIA23
  NEW M2 ( 6040 2280 ) VIA12 ;
- trunk_west ( root_buffer Y ) ( west_buffer A ) ( east_buffer A ) + USE CLOCK
  + ROUTED M2 ( 2300 2280 ) VIA23
  NEW M3 ( 2300 2280 ) ( * 2900 )
  NEW M2 ( 2300 2900 ) ( 20104 * ) VIA12
  NEW M2 ( 12104 2900 ) ( * 2280 ) VIA12 ;
- trunk_east ( east_buffer Y ) ( far_buffer A ) + USE CLOCK
  + ROUTED M2 ( 20300 2280 ) VIA23
  NEW M3 ( 20300 2280 ) VIA34
  NEW M4 ( 20300 2280 ) VIA45
  NEW M5 ( 20300 2280 ) VIA56
  NEW M6 ( 20300 2280 ) VIA67
  NEW M7 ( 20300 2280 ) VIA78
  NEW M8 ( 20300 2280 ) ( 26104 * ) VIA78
  NEW M7 ( 26104 2280 ) ( * 8220 ) VIA67
  NEW M6 ( 26104 8220 ) VIA56
  NEW M5 ( 26104 8220 ) VIA45
  NEW M4 ( 26104 8220 ) VIA34
  NEW M3 ( 26104 8220 ) VIA23
  NEW M2 ( 26104 8220 ) VIA12 ;
- leaf_west ( west_buffer Y ) ( west_flop CLK ) + USE CLOCK
  + ROUTED M2 ( 12300 2280 ) VIA23
  NEW M3 ( 12300 2280 ) ( * 5500 ) VIA23 ;
- leaf_east ( far_buffer Y ) ( east_flop CLK ) + USE CLOCK
  + ROUTED M2 ( 26300 8220 ) VIA23
  NEW M3 ( 26300 8220 ) ( * 5500 ) VIA23 ;
END NETS
END DESIGN
