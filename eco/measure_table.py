#!/usr/bin/env python3
"""Before-and-after table of the release 1.4 change from make eco-measure:
each tapped or new net's load and slew at ss, and the slack through it and
at each moved pin, setup at ss and hold at ff, at both grades."""
import os
import sys

GRADES = ("90", "78.75")


def read(path):
    nets, pins = {}, {}
    lines = open(path).read().splitlines()
    if not lines or lines[-1] != "end":
        sys.exit(f"measure table: {path} ends early")
    for line in lines[:-1]:
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "net":
            if words[2] == "absent":
                nets[words[1]] = None
            else:
                nets[words[1]] = dict(zip(words[2::2], words[3::2]))
        elif words[0] == "pin":
            pins[words[1]] = dict(zip(words[2::2], words[3::2]))
        else:
            sys.exit(f"measure table: {path}: line not understood: {line}")
    return nets, pins


def main():
    folder = sys.argv[1]
    data = {}
    for layout in ("flow", "eco"):
        for grade in GRADES:
            for corner in ("ss", "ff"):
                data[layout, grade, corner] = read(os.path.join(folder, f"{layout}_{grade}_{corner}.txt"))

    def net_value(layout, grade, corner, net, key):
        entry = data[layout, grade, corner][0].get(net)
        return entry[key] if entry else "-"

    print("Nets (release 1.3 -> 1.4): loads, capacitance (pF) and slew (ns) at ss; worst slack through the driver (ns)")
    header = ["net", "loads", "cap ss", "slew ss"] + [f"{grade} {check}" for grade in GRADES for check in ("setup ss", "hold ff")]
    rows = [header]
    for net in sorted(data["eco", GRADES[0], "ss"][0]):
        row = [net]
        for key in ("loads", "capacitance_pf", "slew_ns"):
            row.append(f"{net_value('flow', GRADES[0], 'ss', net, key)} -> {net_value('eco', GRADES[0], 'ss', net, key)}")
        for grade in GRADES:
            for corner in ("ss", "ff"):
                row.append(f"{net_value('flow', grade, corner, net, 'through_slack_ns')} -> {net_value('eco', grade, corner, net, 'through_slack_ns')}")
        rows.append(row)
    emit(rows)

    print()
    print("Moved pins (release 1.3 -> 1.4): net and worst slack to the pin (ns)")
    header = ["pin", "net"] + [f"{grade} {check}" for grade in GRADES for check in ("setup ss", "hold ff")]
    rows = [header]
    for pin in sorted(data["eco", GRADES[0], "ss"][1]):
        before = data["flow", GRADES[0], "ss"][1][pin]["net"]
        after = data["eco", GRADES[0], "ss"][1][pin]["net"]
        row = [pin, f"{before} -> {after}"]
        for grade in GRADES:
            for corner in ("ss", "ff"):
                row.append(f"{data['flow', grade, corner][1][pin]['slack_ns']} -> {data['eco', grade, corner][1][pin]['slack_ns']}")
        rows.append(row)
    emit(rows)


def emit(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    for index, row in enumerate(rows):
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
        if index == 0:
            print("  ".join("-" * width for width in widths))


if __name__ == "__main__":
    main()
