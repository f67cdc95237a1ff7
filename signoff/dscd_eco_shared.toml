# Sign-off settings that both speed grades of the changed block share
include = ["signoff/dscd_common.toml"]

# The write master's error pulse of release 1.4: one clk_mem cycle (16 ns)
# is longer than a clk_core period at either grade plus the synchronizer's
# capture window, so at least one clk_core edge samples it when it is
# steady; consecutive errors keep the level high for their whole run
[[crossing]]
scheme = "synchroniser"
from = ["u_axi_write_master.error_seen"]
reason = "one-cycle error pulse of clk_mem, wider than a clk_core period at both grades"

[files]
synth = "build/eco/synth/dscd.v"
def = "build/eco/final.def"
gds = "build/eco/final.gds"

# Release 1.3's final DEF, built in the same run, is the start. The change
# is metal-only: every cell, fill included, stays where it was, and the
# grid's top (met5 and via4) is not touched.
[frozen]
start = "build/flow/final.def"
keep = ["ports", "placement", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["met5", "via4"]

# ECO size: spare cells alone
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
