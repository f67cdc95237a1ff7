# deliberate test bug: moves the first met4 segment of a signal net up to
# met5 in the routed DEF
import os
import sys

path = sys.argv[1] if len(sys.argv) > 1 else "build/flow/final.def"
section = None
moved = None
with open(path) as source, open(path + ".new", "w") as target:
    for line in source:
        words = line.split()
        if words[:1] == ["NETS"]:
            section = "NETS"
        elif words[:2] == ["END", "NETS"]:
            section = None
        elif section and words[:1] == ["-"]:
            net = words[1]
        elif section and moved is None and words[:2] == ["NEW", "met4"] and words.count("(") == 2:
            line = line.replace("NEW met4", "NEW met5", 1)
            moved = net
        target.write(line)
if moved is None:
    sys.exit(f"met5_wire: no met4 segment found in {path}")
os.replace(path + ".new", path)
print(f"met5_wire: a met4 segment of net {moved} moved to met5 in {path}")
