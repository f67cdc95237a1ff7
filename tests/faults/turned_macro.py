# deliberate test bug: turns decoder 0's rate buffer by 180 degrees in a DEF
import os
import re
import sys

path = sys.argv[1]
macro = re.compile(r"^(\s*- g_decoder\\\[0\\\]\.u_rate_buffer\.u_macro \S+ \+ \w+ \( -?\d+ -?\d+ \) )N ;$")
turned = 0
with open(path) as source, open(path + ".new", "w") as target:
    for line in source:
        line, count = macro.subn(r"\g<1>S ;", line)
        turned += count
        target.write(line)
if turned != 1:
    sys.exit(f"turned_macro: {turned} rate buffers turned in {path}, not 1")
os.replace(path + ".new", path)
print(f"turned_macro: decoder 0's rate buffer turned to S in {path}")
