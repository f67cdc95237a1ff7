#!/usr/bin/env python3
"""Pins of two abstracts compared.

Usage: lef_pins.py REFERENCE.lef NEW.lef

Each macro's size, and each pin's direction, use and port shapes (layer and
rectangles, in order), must be equal in both files. Antenna figures are left
out, since they follow the wiring behind the pin. Prints LEF PINS SAME or
LEF PINS DIFFER with each difference.
"""
import re
import sys


def read(path):
    text = open(path).read()
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", text, re.M)
    pins = {}
    for match in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", text, re.M | re.S):
        body = match.group(2)
        direction = re.search(r"DIRECTION (\w+)", body)
        use = re.search(r"USE (\w+)", body)
        shapes = []
        for port in re.findall(r"PORT\n(.*?)END", body, re.S):
            layer = None
            for line in port.splitlines():
                words = line.split()
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] == ["RECT"]:
                    shapes.append((layer, tuple(float(value) for value in words[1:5])))
        pins[match.group(1)] = (direction and direction.group(1), use and use.group(1), shapes)
    if not pins:
        sys.exit(f"lef_pins: no pin in {path}")
    return size and size.groups(), pins


def main():
    if len(sys.argv) != 3:
        print(__doc__)
        return 2
    (reference_size, reference), (new_size, new) = read(sys.argv[1]), read(sys.argv[2])
    problems = []
    if reference_size != new_size:
        problems.append(f"size {new_size} is not {reference_size}")
    for name in sorted(set(reference) - set(new)):
        problems.append(f"pin {name} is missing")
    for name in sorted(set(new) - set(reference)):
        problems.append(f"pin {name} is new")
    for name in sorted(set(reference) & set(new)):
        if reference[name] != new[name]:
            problems.append(f"pin {name}: {new[name]} is not {reference[name]}")
    print(f"{len(new)} pins against {len(reference)}, {len(set(reference) & set(new)) - sum(1 for p in problems if p.startswith('pin ') and ':' in p)} equal")
    for problem in problems[:20]:
        print(f"  {problem}")
    print("LEF PINS DIFFER" if problems else "LEF PINS SAME")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
