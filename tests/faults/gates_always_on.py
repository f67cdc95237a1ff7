#!/usr/bin/env python3
# deliberate test bug: ties the enable of every regional clock gate high in
# the routed netlist, so that no region's tree ever stops
import re
import sys

NETLIST = sys.argv[1] if len(sys.argv) > 1 else "build/flow/final.v"
GATE = re.compile(r"(sky130_fd_sc_hd__sdlclkp_4 \\u_clock_control\.\S*u_gate_\w+\.u_cell\s+\(\.CLK\([^)]*\),\s*\.GATE\()[^)]*(\))")

text = open(NETLIST).read()
text, count = GATE.subn(r"\g<1>1'b1\g<2>", text)
if count != 4:
    raise SystemExit(f"gates_always_on: {count} regional gates found, not 4")
open(NETLIST, "w").write(text)
print(f"gates_always_on: enables of {count} regional gates tied high in {NETLIST}")
