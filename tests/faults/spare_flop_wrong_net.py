# deliberate test bug: moves the clock pin of decoder 0's first spare flop to
# the clock net of decoder 1's first spare flop in a routed DEF
import sys

import spare_def

path = sys.argv[1] if len(sys.argv) > 1 else "build/flow/final.def"
flop = "spare_flop_decoder0_0"
other = "spare_flop_decoder1_0"
clock_pin = spare_def.pin_pattern(flop, "CLK")
other_pin = spare_def.pin_pattern(other, "CLK")
moved = {}


def change(section, name, text):
    if section != "NETS":
        return text
    if clock_pin.search(text):
        moved["from"] = name
        text = clock_pin.sub("", text, count=1)
    if other_pin.search(text):
        moved["to"] = name
        text = text.replace(f"- {name} ", f"- {name} ( {flop} CLK ) ", 1)
    return text


spare_def.rewrite(path, change)
if len(moved) != 2:
    sys.exit(f"spare_flop_wrong_net: clock nets of {flop} and {other} not both found in {path}")
print(f"spare_flop_wrong_net: CLK of {flop} moved from {moved['from']} to {moved['to']} in {path}")
