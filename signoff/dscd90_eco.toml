# Sign-off configuration of the changed block of release 1.2 (clearable
# status counters) at the 90 MHz speed grade
include = ["signoff/dscd90_eco.limits.toml", "signoff/dscd_eco_shared.toml"]
design = "design90_eco.json"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { SPEED_GRADE = "90" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { SPEED_GRADE = "90" }

# Own checks of the changed block
