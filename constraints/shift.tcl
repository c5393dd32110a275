# Scan shift mode

# Both clock pins at the 100 MHz shift rate
create_clock -name mesh_clk -period 10000 [get_ports mesh_clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

# Scan shifting
# Every scan flop takes its scan input while scan_en is high
set_case_analysis 1 [get_ports scan_en]
# Reset synchronizers hold their resets released while test_mode is high
set_case_analysis 1 [get_ports test_mode]
