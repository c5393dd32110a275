# Functional mode

# mesh_clk, 900 MHz or 1.0 GHz by speed grade
create_clock -name mesh_clk -period $grade_period [get_ports mesh_clk]

# reg_clk, 100 MHz, asynchronous to mesh_clk
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

# Scan held off
# scan_en has no input delay in either mode, so no path from it is timed.
# The layout stages that repair hold lift this case analysis, which brings
# the scan links under hold repair, and scan_en itself is held only to its
# transition and load limits.
set_case_analysis 0 [get_ports scan_en]

# Reset synchronizers drive the resets while test_mode is low
set_case_analysis 0 [get_ports test_mode]
