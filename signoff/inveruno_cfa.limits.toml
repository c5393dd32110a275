# Inveruno-CFA sign-off limits, from the requirements (long-life automotive grade)
kind = "block"
kit = "asap7"
cells = 100000                     # ceiling: twice the planned 50,000

[limits]
ir_drop_pct = 2.5                  # static drop per rail
clock_slew_ps = 50                 # clock nets, 50 ps

[timing]
max_slew_ns = 0.080                # data nets, 80 ps

# Functional mode
[[timing.clock]]
name = "mesh_clk"
modes = ["func"]
period_ns = 1.111                  # 900 MHz
uncertainty_ns = [0.008, 0.030]    # hold, setup

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 10.0                   # 100 MHz, asynchronous to mesh_clk
uncertainty_ns = [0.008, 0.030]

# Scan shift mode, every clock at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = ["mesh_*"]
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# SS 0.63 V 100 C and FF 0.77 V 0 C, fresh and aged; TT for power and clock slew
[[corner]]
name = "SS"

[[corner]]
name = "SS_aged"
role = "slow"

[[corner]]
name = "FF"

[[corner]]
name = "FF_aged"
role = "fast"

[[corner]]
name = "TT"

[power]
macro_mw.fakeram_256x64 = 2.5
macro_mw.fakeram7_64x256 = 4.0
macro_mw.fakeram7_64x21 = 0.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Sustained line transfer, 64 bytes every four cycles in each direction
[[goal]]
figure = "bench_fill_gbps"
min = 14.4

[[goal]]
figure = "bench_forward_gbps"
min = 14.4

# One lookup and one forward accepted per cycle
[[goal]]
figure = "bench_lookups_per_cycle"
min = 1.0

[[goal]]
figure = "bench_forwards_per_cycle"
min = 1.0

# Outline at RTL freeze: 52% of the core is the frozen design's routed cells
# and macros (about 23,950 um2 at TRACKER_DEPTH 24), so a core of about
# 46,050 um2 at 2:1 (303.5 x 151.7 um) and a die of about 47,050 um2
[[goal]]
figure = "die_area_um2"
max = 47100

# Lookup bounded at seven cycles port to port without contention, SRAM read
# included (FIGURE lookup_cycles from the bench)
[[goal]]
figure = "bench_lookup_cycles"
max = 7
