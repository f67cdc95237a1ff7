# deliberate test bug: moves the pin scan_in[0] one met2 track (0.46 um)
# east along the south edge in a DEF
import os
import re
import sys

path = sys.argv[1]
text = open(path).read()
pattern = re.compile(r"(\n    - scan_in\[0\] \+ NET scan_in\[0\] [^;]*?\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \) \w+ ;)")
moved, count = pattern.subn(lambda match: f"{match.group(1)}{int(match.group(2)) + 460} {match.group(3)}{match.group(4)}", text, count=1)
if count != 1:
    sys.exit(f"pin_moved: pin scan_in[0] not found in {path}")
open(path + ".new", "w").write(moved)
os.replace(path + ".new", path)
print(f"pin_moved: scan_in[0] moved 0.46 um east in {path}")
