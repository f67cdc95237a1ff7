#!/usr/bin/env python3
"""Deliberate test bug: damages one built view so that its check must fail.

Usage: damage_view.py FAULT [VIEWS_DIR]

buried-pins   the LEF as the layout tool writes it, supply pins under the met5 obstruction
missing-port  the netlist without scan_in
fast-as-slow  the ff timing model replaced by the ss one
"""

import re
import shutil
import sys


def main():
    fault = sys.argv[1] if len(sys.argv) in (2, 3) else ""
    views = sys.argv[2] if len(sys.argv) == 3 else "build/views"
    if fault == "buried-pins":
        shutil.copyfile(f"{views}/abstract.lef", f"{views}/dscd.lef")
    elif fault == "missing-port":
        path = f"{views}/dscd.v"
        with open(path) as handle:
            text = handle.read()
        text, count = re.subn(r"\n\s*input \[7:0\] scan_in;|\n\s*scan_in,", "", text)
        if count != 2:
            sys.exit("damage: scan_in not found twice in the netlist")
        with open(path, "w") as handle:
            handle.write(text)
    elif fault == "fast-as-slow":
        shutil.copyfile(f"{views}/dscd_func_ss.lib", f"{views}/dscd_func_ff.lib")
    else:
        sys.exit("usage: damage_view.py buried-pins|missing-port|fast-as-slow [VIEWS_DIR]")


if __name__ == "__main__":
    main()
