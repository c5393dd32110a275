include = ["signoff/inveruno_cfa.limits.toml", "signoff/inveruno_cfa_shared.toml"]
design = "design.json"

# Workload power at TT, 10% below release 1.0's 77.9 mW on the same
# workload. The figure holds the macros' Liberty power and the stated macro
# powers that the sign-off adds to each instance.
[[goal]]
figure = "power_mw"
max = 70.0

# Release 1.4: 6% less cell area than release 1.3's 14,681 um2, the outline
# that 13,800 um2 of cells with taps and macros gives at 52% and 2:1 (die
# 44,893 um2), and no less setup slack than release 1.3's 39.0 ps. Release
# 1.5 keeps all three: its layout at 1.0 GHz needed no area beyond them.
[[goal]]
figure = "cell_area_um2"
max = 13800

[[goal]]
figure = "die_area_um2"
max = 44900

[[goal]]
figure = "setup_slack_ns"
min = 0.039

# Modes, at the 900 MHz speed grade
[[mode]]
name = "func"
sdc = ["constraints/inveruno_cfa.sdc"]
vars = { CFA_GRADE = "900mhz" }

[[mode]]
name = "shift"
sdc = ["constraints/inveruno_cfa.sdc"]
vars = { CFA_GRADE = "900mhz" }

# Port budgets in shift mode, as the constraints give them
[[timing.port]]
name = ["mesh_*"]
modes = ["shift"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["reg_*"]
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
