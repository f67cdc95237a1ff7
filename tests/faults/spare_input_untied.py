# deliberate test bug: takes one input of a spare gate off its group's tie
# net in a DEF, leaving it open
import re
import sys

import spare_def

path = sys.argv[1] if len(sys.argv) > 1 else "build/flow/final.def"
gate_pin = re.compile(r"\( (spare_\d+_\d+_nand2_2_0) (A) \)")
taken = []


def change(section, name, text):
    if section == "NETS" and not taken and re.match(r"spare_\d+_\d+_tie_lo$", name) and gate_pin.search(text):
        taken.append(gate_pin.search(text).groups())
        return spare_def.pin_pattern(*taken[0]).sub("", text, count=1)
    return text


spare_def.rewrite(path, change)
if not taken:
    sys.exit(f"spare_input_untied: no spare nand2_2 on a tie net in {path}")
print(f"spare_input_untied: input {taken[0][1]} of {taken[0][0]} taken off its tie net in {path}")
