# deliberate test bug: raises the resistance of decoder 0's trunk wires
# forty times in the fast-corner parasitics that the trunk report extracted,
# and hands them to the report in place of sign-off's, so that the region's
# tree arrives late. In the compact outline decoder 0's trunks are short (45
# resistors on 5 nets), and ten times their resistance moved clk_core's skew
# at ff only from 0.233 to 0.381 ns, inside the 0.6 ns target, so the fault
# was not caught; forty times gives 1.177 ns there.
import os
import re
import sys

source_path = "build/fault_checks/trunk/clock_fast.txt.spef"
path = "build/fault_parasitics/ff_n40C_1v95.spef"
os.makedirs(os.path.dirname(path), exist_ok=True)
factor = 40.0
trunk = re.compile(r"^\*(\d+) clock_driver_decoder0_\d+_out$")

indices = set()
changed = 0
in_net = False
in_resistors = False
with open(source_path) as source, open(path + ".new", "w") as target:
    for line in source:
        match = trunk.match(line.rstrip("\n"))
        if match:
            indices.add(match.group(1))
        elif line.startswith("*D_NET "):
            in_net = line.split()[1].lstrip("*") in indices
            in_resistors = False
        elif line.startswith("*RES"):
            in_resistors = in_net
        elif line.startswith("*END"):
            in_net = in_resistors = False
        elif in_resistors and line.strip():
            fields = line.split()
            fields[3] = f"{float(fields[3]) * factor:g}"
            line = " ".join(fields) + " \n"
            changed += 1
        target.write(line)
if not indices or not changed:
    sys.exit(f"resistive_trunk: no trunk resistor of decoder 0 found in {source_path}")
os.replace(path + ".new", path)
print(f"resistive_trunk: {changed} resistors on {len(indices)} trunk nets of decoder 0 raised {factor:g} times in {path}")
