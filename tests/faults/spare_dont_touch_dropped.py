# deliberate test bug: drops the first spare gate from a dont_touch list
import re
import sys

path = sys.argv[1] if len(sys.argv) > 1 else "build/flow/final_dont_touch.txt"
lines = open(path).readlines()
gate = next((line for line in lines if re.match(r"spare_\d+_\d+_(?!conb)", line)), None)
if gate is None:
    sys.exit(f"spare_dont_touch_dropped: no spare gate in {path}")
lines.remove(gate)
open(path, "w").writelines(lines)
print(f"spare_dont_touch_dropped: {gate.strip()} dropped from {path}")
