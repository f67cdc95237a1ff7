# deliberate test bug: swaps the trunk drivers of decoder 0's region from
# their own cell to buf_1 in the routed DEF, so that the region's tree arrives late
import os
import re
import sys

path = "build/flow/final.def"
driver = re.compile(r"^(\s*- clock_driver_decoder0_\d+ )sky130_fd_sc_hd__\w+( .*)$")
swapped = 0
with open(path) as source, open(path + ".new", "w") as target:
    for line in source:
        line, count = driver.subn(r"\g<1>sky130_fd_sc_hd__buf_1\g<2>", line)
        swapped += count
        target.write(line)
if swapped == 0:
    sys.exit(f"weak_trunk_drivers: no trunk driver of decoder 0 found in {path}")
os.replace(path + ".new", path)
print(f"weak_trunk_drivers: {swapped} trunk drivers of decoder 0 swapped to buf_1 in {path}")
