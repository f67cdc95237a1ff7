# Sign-off settings that both speed grades of the changed block share
include = ["signoff/dscd_common.toml"]

[files]
synth = "build/eco/synth/dscd.v"
def = "build/eco/final.def"
gds = "build/eco/final.gds"

# Release 1.1's final DEF, built in the same run, is the start. Filler and
# decap cells, which the ECO takes out where it places its own cells and puts
# back in the gaps left after, are not compared.
[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

# ECO size
[[goal]]
figure = "cells_added"
max = 100

[[goal]]
figure = "cells_moved"
max = 0
