#!/usr/bin/env python3
"""Copy the memory's LEF with a gate area on every input pin."""
import re
import sys

GATE_AREA = "ANTENNAGATEAREA 0.06 ;"

lines = open(sys.argv[1]).read().splitlines()
out = []
pin_is_input = False
for line in lines:
    out.append(line)
    if re.match(r"\s*PIN\s+\S+", line):
        pin_is_input = False
    elif re.match(r"\s*DIRECTION\s+INPUT\s*;", line):
        pin_is_input = True
        indent = re.match(r"\s*", line).group(0)
        out.append(f"{indent}{GATE_AREA}")
if not any(GATE_AREA in line for line in out):
    sys.exit("sram_lef.py: no input pin found")
print("\n".join(out))
