# Sign-off configuration of the changed block of release 1.2 (clearable
# status counters) at the 78.75 MHz speed grade
include = ["signoff/dscd_eco.limits.toml", "signoff/dscd_eco_shared.toml"]
design = "design_eco.json"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { SPEED_GRADE = "78.75" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { SPEED_GRADE = "78.75" }

# Own checks of the changed block
