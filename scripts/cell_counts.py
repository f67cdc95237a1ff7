#!/usr/bin/env python3
"""Standard cells and their area by unit, from the cell report of the synthesis run that keeps the units apart."""
import re
import sys

cells = {}
area = {}
copies = {}
module = None
for line in open(sys.argv[1]):
    heading = re.match(r"=== (.+) ===", line)
    if heading:
        module = None if heading.group(1) == "design hierarchy" else heading.group(1).split("$")[0]
        if module:
            copies[module] = copies.get(module, 0) + 1
            cells.setdefault(module, 0)
            area.setdefault(module, 0.0)
        continue
    usage = re.match(r"\s+(\d+)\s+([\d.]+)\s+sky130_fd_sc_hd__\S+", line)
    if module and usage:
        cells[module] += int(usage.group(1))
        area[module] += float(usage.group(2))

if not cells:
    sys.exit("cell_counts.py: no cell report found")
print(f"{'unit':24} {'copies':>6} {'cells':>8} {'area um2':>10}")
for name in cells:
    print(f"{name:24} {copies[name]:6d} {cells[name]:8d} {area[name]:10.0f}")
print(f"{'total':24} {'':6} {sum(cells.values()):8d} {sum(area.values()):10.0f}")
