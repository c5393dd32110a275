# Crossings between reg_clk and mesh_clk

# Register port handshake
# The request and acknowledge levels cross through two-flop synchronizers,
# and address, write data and read data stay stable while their level is
# high. One mesh_clk period bounds the data against the level, because the
# level needs at least that long to pass its synchronizer.

# Request level and held access, into the mesh_clk registers
set_max_delay -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks mesh_clk] $grade_period
# Acknowledge level, read data and mesh reset state, into the reg_clk side
set_max_delay -ignore_clock_latency -from [get_clocks mesh_clk] -to [get_clocks reg_clk] $grade_period
# Asynchronous clocks have no hold relation
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks mesh_clk]
# Asynchronous clocks have no hold relation
set_false_path -hold -from [get_clocks mesh_clk] -to [get_clocks reg_clk]
