# deliberate test bug: hangs a 100 um stub on the straight wire of one clock
# leaf net in a routed DEF, as if the router had taken that leaf round a
# detour, so that its few registers are clocked later than in the frozen layout
import os
import re
import sys

path = sys.argv[1] if len(sys.argv) > 1 else "build/eco/final.def"
length = 100000
segment = re.compile(r"^(\s*)(?:\+ ROUTED|NEW) (met[234]) (\d+ )?\( (\d+) (\d+) \) \( (\*|\d+) (\*|\d+) \)")

# Leaf nets: a clock buffer's output to register clock pins alone, fewest
# registers first
die = None
leaves = []
statement = []
inside = False
with open(path) as source:
    for line in source:
        if line.startswith("DIEAREA"):
            die = [int(number) for number in re.findall(r"-?\d+", line)]
        elif line.startswith("NETS "):
            inside = True
        elif line.startswith("END NETS"):
            break
        elif inside:
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = "".join(statement)
            statement = []
            name = text.split()[1]
            pins = re.findall(r"\( (\S+) (\S+) \)", text.split(" + ")[0])
            kinds = [pin for _, pin in pins]
            if name.startswith("clknet_") and kinds.count("X") == 1 and kinds.count("CLK") == len(kinds) - 1 > 0:
                leaves.append((len(pins) - 1, name))
if not leaves or die is None:
    sys.exit(f"clock_leaf_detour: no clock leaf net or no die area in {path}")

# The first leaf with a straight wire on met2 to met4 that a stub can
# continue inside the die
for sinks, net in sorted(leaves):
    stub = None
    inside = False
    lines = []
    with open(path) as source, open(path + ".new", "w") as target:
        for line in source:
            if line.lstrip().startswith("- "):
                inside = line.split()[1] == net
            elif inside and stub is None:
                match = segment.match(line)
                if match:
                    indent, layer, width, x, y, end_x, end_y = match.groups()
                    x, y = int(x), int(y)
                    if end_x == "*" and end_y != "*":
                        step = length if int(end_y) >= y else -length
                        if die[1] < int(end_y) + step < die[3]:
                            stub = f"{indent}NEW {layer} ( {x} {end_y} ) ( * {int(end_y) + step} )\n"
                    elif end_y == "*" and end_x != "*":
                        step = length if int(end_x) >= x else -length
                        if die[0] < int(end_x) + step < die[2]:
                            stub = f"{indent}NEW {layer} ( {end_x} {y} ) ( {int(end_x) + step} * )\n"
                    if stub:
                        target.write(line)
                        line = stub
            target.write(line)
    if stub:
        os.replace(path + ".new", path)
        print(f"clock_leaf_detour: leaf net {net} of {sinks} registers gained{stub.rstrip()} in {path}")
        sys.exit(0)
os.remove(path + ".new")
sys.exit(f"clock_leaf_detour: no clock leaf net in {path} has a straight met2 to met4 wire")
