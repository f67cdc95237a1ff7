# Sign-off settings that both speed grades of the changed block share
include = ["signoff/dscd_common.toml"]

[files]
synth = "build/eco/synth/dscd.v"
def = "build/eco/final.def"
gds = "build/eco/final.gds"

# Release 1.1's final DEF, built in the same run, is the start. The ECO takes
# out the filler and decap cells where it places its own cells and fills the
# gaps again afterwards, so those instances are left out of the comparison.
[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["FILLER_*"]
reason = "filler and decap cells (FILLER_*) are removed where the ECO places its new cells and put back in the gaps left after; they carry no logic"

# ECO size
[[goal]]
figure = "cells_added"
max = 100

[[goal]]
figure = "cells_moved"
max = 0
