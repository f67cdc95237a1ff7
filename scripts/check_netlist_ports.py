#!/usr/bin/env python3
"""The netlist views' top ports against the RTL's: name, direction and
range. The netlist with supply pins has VPWR and VGND besides."""

import argparse
import json
import re
import sys

import speed_grade

SUPPLY_PORTS = {"VPWR": ("inout", None), "VGND": ("inout", None)}
RANGE = r"(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?"
RTL_PORT = re.compile(r"^(input|output|inout)\s+(?:(?:logic|wire|reg)\s+)?(?:signed\s+)?" + RANGE + r"\s*(\w+)$")
NETLIST_PORT = re.compile(r"^(input|output|inout)\s+" + RANGE + r"\s*(\w+)$")


class ParseError(Exception):
    pass


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def port_entry(match):
    direction, msb, lsb, name = match.groups()
    return name, (direction, None if msb is None else (int(msb), int(lsb)))


def rtl_ports(files, top):
    """Ports of the top module's ANSI header. Any entry that is not a plain
    declaration with a numeric range stops the check."""
    for path in files:
        with open(path) as handle:
            text = strip_comments(handle.read())
        found = re.search(r"\bmodule\s+" + top + r"\b\s*(#\s*\((?:[^()]|\([^()]*\))*\))?\s*\((.*?)\)\s*;", text, re.S)
        if not found:
            continue
        ports = {}
        for entry in found.group(2).split(","):
            entry = " ".join(entry.split())
            match = RTL_PORT.match(entry)
            if not match:
                raise ParseError(f"{path}: port '{entry}' not read")
            name, kind = port_entry(match)
            ports[name] = kind
        return ports
    raise ParseError(f"no module {top} in the RTL")


def netlist_ports(path, top):
    with open(path) as handle:
        text = handle.read(4_000_000)
    found = re.search(r"\bmodule\s+" + top + r"\s*\((.*?)\)\s*;(.*?)(?=\n\s*(?:wire|sky130|assign|endmodule)\b)", text, re.S)
    if not found:
        raise ParseError(f"{path}: no module {top} header")
    listed = [name.strip() for name in found.group(1).split(",")]
    ports = {}
    for statement in found.group(2).split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        match = NETLIST_PORT.match(statement)
        if not match:
            raise ParseError(f"{path}: declaration '{statement}' not read")
        name, kind = port_entry(match)
        ports[name] = kind
    if sorted(listed) != sorted(ports):
        raise ParseError(f"{path}: the port list and the declarations differ")
    return ports


def describe(kind):
    direction, bits = kind
    return direction if bits is None else f"{direction} [{bits[0]}:{bits[1]}]"


def compare(label, expected, found):
    faults = []
    for name in sorted(set(expected) | set(found)):
        if name not in found:
            faults.append(f"{label}: {name} missing")
        elif name not in expected:
            faults.append(f"{label}: {name} not in the RTL")
        elif expected[name] != found[name]:
            faults.append(f"{label}: {name} is {describe(found[name])}, the RTL has {describe(expected[name])}")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", help="a design file in place of the grade's")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--power-netlist", required=True)
    args = parser.parse_args()
    try:
        grade = speed_grade.current()
    except speed_grade.GradeError as error:
        sys.exit(f"port check: {error}")
    design = grade.design
    if args.design:
        with open(args.design) as handle:
            design = json.load(handle)
    top = design["top"]
    try:
        expected = rtl_ports(design["files"], top)
        plain = netlist_ports(args.netlist, top)
        powered = netlist_ports(args.power_netlist, top)
    except (ParseError, OSError) as error:
        sys.exit(f"port check: {error}")

    faults = compare(args.netlist, expected, plain)
    faults += compare(args.power_netlist, dict(expected, **SUPPLY_PORTS), powered)
    for fault in faults:
        print(f"FAIL {fault}")
    bits = sum(1 if kind[1] is None else abs(kind[1][0] - kind[1][1]) + 1 for kind in expected.values())
    print(f"{top}: {len(expected)} ports ({bits} bits) in the RTL; {len(faults)} faults ({grade.label})")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
