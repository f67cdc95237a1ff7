# deliberate test bug: makes one spare gate PLACED instead of FIXED in a DEF
import re
import sys

import spare_def

path = sys.argv[1] if len(sys.argv) > 1 else "build/flow/final.def"
moved = []


def change(section, name, text):
    if section == "COMPONENTS" and not moved and re.match(r"spare_\d+_\d+_", name) and "+ FIXED" in text:
        moved.append(name)
        return text.replace("+ FIXED", "+ PLACED", 1)
    return text


spare_def.rewrite(path, change)
if not moved:
    sys.exit(f"spare_unfixed: no FIXED spare gate in {path}")
print(f"spare_unfixed: {moved[0]} made PLACED in {path}")
