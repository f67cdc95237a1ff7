#!/usr/bin/env python3
"""Copy the kit's cell LEF without a gate area on antenna diodes."""
import re
import sys

# The kit gives diode_2 an ANTENNAGATEAREA as well as its diffusion area.
# Antenna checks that read the kit's view count the diode as a gate too,
# which lets nets with a diode pass at a higher ratio than sign-off's check
# allows them.
lines = open(sys.argv[1]).read().splitlines()
out = []
macro = []
dropped = 0
for line in lines:
    if re.match(r"\s*MACRO\s+\S+", line):
        macro = []
    macro.append(line)
    if re.match(r"\s*ANTENNAGATEAREA\b", line) and any("ANTENNACELL" in seen for seen in macro):
        dropped += 1
        continue
    out.append(line)
if not dropped:
    sys.exit("cell_lef.py: no gate area on an antenna cell found")
print("\n".join(out))
