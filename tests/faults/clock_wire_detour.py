# deliberate test bug: hangs a 400 um met4 stub on decoder 0's first trunk
# net in a routed DEF, as if that clock net had been rerouted with a detour,
# so that the region's tree arrives later than in the frozen layout
import os
import re
import sys

path = sys.argv[1] if len(sys.argv) > 1 else "build/eco/final.def"
net = "clock_driver_decoder0_0_out"
length = 400000
segment = re.compile(r"^(\s*)(?:\+ ROUTED|NEW) met4 \( (\d+) (\d+) \) \( \* (\d+) \)")

die_height = None
inside = False
stub = None
with open(path) as source, open(path + ".new", "w") as target:
    for line in source:
        if line.startswith("DIEAREA"):
            die_height = int(line.split()[7])
        elif line.lstrip().startswith("- "):
            inside = line.split()[1] == net
        elif inside and stub is None and die_height:
            match = segment.match(line)
            if match:
                indent, x, start, end = match.group(1), *map(int, match.groups()[1:])
                step = length if end >= start else -length
                if 0 < end + step < die_height:
                    stub = f"{indent}NEW met4 ( {x} {end} ) ( * {end + step} )\n"
                    target.write(line)
                    line = stub
        target.write(line)
if stub is None:
    os.remove(path + ".new")
    sys.exit(f"clock_wire_detour: no vertical met4 segment of {net} found in {path}")
os.replace(path + ".new", path)
print(f"clock_wire_detour: {net} gained{stub.rstrip()} in {path}")
