# deliberate test bug: removes the most isolated spare groups (one unless a
# count is given), cells and tie net, from a DEF
import math
import re
import sys

import spare_def

path = sys.argv[1] if len(sys.argv) > 1 else "build/flow/final.def"
count = int(sys.argv[2]) if len(sys.argv) > 2 else 1
member = re.compile(r"^(spare_\d+_\d+)_[a-z]\w*_\d+$")
place = re.compile(r"\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \)")

cells = {}
for section, name, text in spare_def.statements(path):
    if section == "COMPONENTS" and member.match(name):
        cells.setdefault(member.match(name).group(1), []).append(tuple(int(v) for v in place.search(text).groups()))
if len(cells) <= count:
    sys.exit(f"spare_group_removed: {len(cells)} spare groups in {path}, too few to remove {count}")
centres = {group: (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
           for group, points in cells.items()}

# The group farthest from its nearest neighbour leaves the widest gap
removed = []
for _ in range(count):
    spacing = {group: min(math.dist(centre, other) for name, other in centres.items() if name != group and name not in removed)
               for group, centre in centres.items() if group not in removed}
    removed.append(max(spacing, key=spacing.get))


def change(section, name, text):
    owner = member.match(name) or re.match(r"^(spare_\d+_\d+)_tie_\w+$", name)
    return None if owner and owner.group(1) in removed else text


spare_def.rewrite(path, change)
print(f"spare_group_removed: {', '.join(removed)} removed from {path}")
