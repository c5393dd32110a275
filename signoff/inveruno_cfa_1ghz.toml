include = ["signoff/inveruno_cfa_1ghz.limits.toml", "signoff/inveruno_cfa_shared.toml"]
design = "designs/inveruno_cfa_1ghz.json"

# The outline of release 1.4, which the 1.0 GHz part keeps so that it drops
# into the chiplet floorplan unchanged
[[goal]]
figure = "die_area_um2"
max = 44900

# Workload power at TT and static IR drop of the grade, recorded with no
# bound beyond the limits': the workload runs at 1.000 ns, so these are the
# 1.0 GHz part's figures
[[goal]]
figure = "grade_power_mw"
value = "power_mw"

[[goal]]
figure = "grade_ir_drop_pct"
value = "ir_drop_pct"

# Modes, at the 1.0 GHz speed grade
[[mode]]
name = "func"
sdc = ["constraints/inveruno_cfa.sdc"]
vars = { CFA_GRADE = "1ghz" }

[[mode]]
name = "shift"
sdc = ["constraints/inveruno_cfa.sdc"]
vars = { CFA_GRADE = "1ghz" }

# Port budgets in shift mode, as the constraints give them
[[timing.port]]
name = ["mesh_*"]
modes = ["shift"]
input_ns = [0.0, 0.401]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["reg_*"]
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
