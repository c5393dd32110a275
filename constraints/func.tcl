# Functional mode

# mesh_clk, 900 MHz or 1.0 GHz by speed grade
create_clock -name mesh_clk -period $grade_period [get_ports mesh_clk]

# reg_clk, 100 MHz, asynchronous to mesh_clk
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

# Scan held off
# The flow leaves scan_en free and times it as an input, so that shift
# paths get hold repair and scan_en gets its buffer tree.
if {!$cfa_flow} {
    # Scan muxes pass functional data while scan_en is low
    set_case_analysis 0 [get_ports scan_en]
}

# Reset synchronizers drive the resets while test_mode is low
set_case_analysis 0 [get_ports test_mode]
