#!/usr/bin/env python3
"""Copy a layout netlist for eqcheck with the scan outputs turned into inner wires."""
import re
import sys

text = open(sys.argv[1]).read()
ports = sys.argv[2:]
for port in ports:
    header = re.compile(r"(module\s+\w+\s*\()(.*?)(\);)", re.S)
    match = header.search(text)
    names = [name.strip() for name in match.group(2).split(",")]
    if port not in names:
        sys.exit(f"functional_netlist.py: no port {port}")
    names.remove(port)
    text = text[:match.start(2)] + ",\n    ".join(names) + text[match.end(2):]
    text, count = re.subn(rf"\boutput\s+(\[[^\]]+\]\s*)?{port}\s*;", rf"wire \1{port};", text, count=1)
    if count != 1:
        sys.exit(f"functional_netlist.py: no declaration of {port}")
sys.stdout.write(text)
