# deliberate test bug: moves one functional input of the first used spare
# cell onto its group's low tie net in a DEF, so that the layout no longer
# has the connections that the list of used spares gives
import os
import sys

import spare_def

path = sys.argv[1] if len(sys.argv) > 1 else "build/eco/final.def"
listing = sys.argv[2] if len(sys.argv) > 2 else "build/eco/used_spares.txt"
used = [line.split() for line in open(listing) if line.strip() and not line.startswith("#")]
if not used:
    sys.exit(f"used_spare_pin_moved: {listing} lists no spare cell")
cell, master, group = used[0][:3]
tie_cell = f"{group}_conb_1_0"

# Input pins of the cell's master, from the kit's LEF
lef = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef")
inputs = set()
macro = pin = None
for line in open(lef):
    words = line.split()
    if words[:1] == ["MACRO"]:
        macro = words[1]
    elif words[:1] == ["PIN"]:
        pin = words[1]
    elif macro == master and words[:2] == ["DIRECTION", "INPUT"]:
        inputs.add(pin)

# The cell's inputs and the tie net, as the DEF connects them
nets = {}
tie = None
for section, name, text in spare_def.statements(path):
    if section != "NETS":
        continue
    connections = text.split(" + ")[0]
    if spare_def.pin_pattern(tie_cell, "LO").search(connections):
        tie = name
    for input_pin in inputs:
        if spare_def.pin_pattern(cell, input_pin).search(connections):
            nets[input_pin] = name
moved = sorted((input_pin, net) for input_pin, net in nets.items() if net != tie)
if tie is None or not moved:
    sys.exit(f"used_spare_pin_moved: no low tie net of {group} or no functional input of {cell} in {path}")
pin, net = moved[0]


def change(section, name, text):
    if section == "NETS" and name == net:
        return spare_def.pin_pattern(cell, pin).sub("", text, count=1)
    if section == "NETS" and name == tie:
        return text.replace(f"( {tie_cell} LO )", f"( {tie_cell} LO ) ( {cell} {pin} )", 1)
    return text


spare_def.rewrite(path, change)
print(f"used_spare_pin_moved: input {pin} of {cell} moved from {net} to {tie} in {path}")
