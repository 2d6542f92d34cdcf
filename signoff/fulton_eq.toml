# Fulton-EQ sign-off, the specification's 1.125 GHz grade (888.8 ps)

include = ["signoff/fulton_eq.limits.toml", "signoff/fulton_eq_build.toml"]
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/fulton_eq_func_1125.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fulton_eq_shift.sdc"]

# Cells after synthesis and power of release 1.2, against release 1.1's figures
# The goal on cells moves from 110,000 to 112,000, since the 1.2 GHz grade pays for its pipeline
# registers; both grades judge the one netlist.
[[goal]]
figure = "synth_cells"
max = 112000  # release 1.1: 107,780
[[goal]]
figure = "power_mw"
max = 98.0  # release 1.1: 85.83 at 1.125 GHz
