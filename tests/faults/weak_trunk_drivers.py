# deliberate test bug: puts delay cells in place of decoder 0's trunk drivers
# and tap drivers in the routed DEF, so that the region's tree arrives late
import os
import re
import sys

path = "build/flow/final.def"
driver = re.compile(r"^(\s*- clock_(?:driver|tap)_decoder0_\d+(?:_\d+)? )sky130_fd_sc_hd__\w+( .*)$")
swapped = 0
with open(path) as source, open(path + ".new", "w") as target:
    for line in source:
        line, count = driver.subn(r"\g<1>sky130_fd_sc_hd__clkdlybuf4s50_1\g<2>", line)
        swapped += count
        target.write(line)
if swapped == 0:
    sys.exit(f"weak_trunk_drivers: no trunk driver of decoder 0 found in {path}")
os.replace(path + ".new", path)
print(f"weak_trunk_drivers: {swapped} trunk and tap drivers of decoder 0 swapped to clkdlybuf4s50_1 in {path}")
