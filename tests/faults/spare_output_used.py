# deliberate test bug: puts the output of one spare inverter on a net of its
# own in a DEF
import re
import sys

import spare_def

path = sys.argv[1] if len(sys.argv) > 1 else "build/flow/final.def"
gates = [name for section, name, _ in spare_def.statements(path)
         if section == "COMPONENTS" and re.match(r"spare_\d+_\d+_inv_2_0$", name)]
if not gates:
    sys.exit(f"spare_output_used: no spare inv_2 in {path}")
net = f"    - {gates[0]}_used ( {gates[0]} Y ) + USE SIGNAL ;"
spare_def.rewrite(path, lambda section, name, text: text, {"NETS": [net]})
print(f"spare_output_used: output Y of {gates[0]} put on net {gates[0]}_used in {path}")
