# Inveruno-CFA sign-off limits of the 1.0 GHz speed grade: the long-life
# grade's limits with mesh_clk at the 16 GT/s die-to-die lane rate over 16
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
period_ns = 1.000                  # 1.0 GHz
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

# The mesh stop's budgets at 900 MHz (445 ps in, 500 ps out of 1,111 ps)
# scaled to the period: 40.05% and 45% of 1,000 ps
[[timing.port]]
name = ["mesh_*"]
modes = ["func"]
input_ns = [0.0, 0.401]
output_ns = [0.0, 0.450]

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

# Sustained line transfer, 64 bytes every four cycles in each direction,
# from bench runs clocked at the grade's period
[[goal]]
figure = "bench_fill_gbps"
min = 16.0

[[goal]]
figure = "bench_forward_gbps"
min = 16.0

# One lookup and one forward accepted per cycle
[[goal]]
figure = "bench_lookups_per_cycle"
min = 1.0

[[goal]]
figure = "bench_forwards_per_cycle"
min = 1.0

# The long-life grade's outline ceiling
[[goal]]
figure = "die_area_um2"
max = 47100

# Lookup bounded at seven cycles port to port without contention, SRAM read
# included (FIGURE lookup_cycles from the bench)
[[goal]]
figure = "bench_lookup_cycles"
max = 7
