#!/usr/bin/env python3
"""Fault: one of the ECO's new nets routed past its derived antenna length,
a met3 run of 400 um added to the flag's next-state net in the routing session's DEF"""
import re
import sys

path = sys.argv[1] if len(sys.argv) > 1 else "build/eco/routed_changed.def"
NET = "eco_flag_next"
RUN = 400000

text = open(path).read()
match = re.search(rf"\n    - {NET} .*?;\n", text, re.S)
if not match:
    sys.exit(f"eco_long_net: no net {NET} in {path}")
entry = match.group(0)
point = re.search(r"met3 \( (\d+) (\d+) \)", entry)
if not point:
    sys.exit(f"eco_long_net: {NET} has no met3 wire")
x, y = int(point.group(1)), int(point.group(2))
run = f"\n      NEW met3 ( {x} {y} ) ( {x + RUN} * )"
changed = entry[:-2].rstrip() + run + " ;\n"
open(path, "w").write(text.replace(entry, changed))
print(f"eco_long_net: {NET} given a {RUN / 1000:.0f} um met3 run from ({x / 1000}, {y / 1000})")
