#!/usr/bin/env python3
"""Trunk report of a changed block against that of the frozen layout: both
extracted here by the same rules, both within the targets, and the same
clock trees with equal reports."""

import argparse
import os
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

import speed_grade

CORNERS = ("slow", "fast")
VERDICT = "trunk report, "


def report(name, def_file, args):
    """Runs the trunk report on one layout with its own extraction. Returns
    the report's lines, or None when it reached no verdict."""
    out = os.path.join(args.out, name)
    os.makedirs(out, exist_ok=True)
    for stale in ["trunk_report.txt"] + [f"clock_{corner}.txt" for corner in CORNERS]:
        if os.path.exists(os.path.join(out, stale)):
            os.remove(os.path.join(out, stale))
    command = [sys.executable, "scripts/trunk_report.py", "--def", def_file, "--out", out,
               *[option for corner in args.corners for option in ("--corner", corner)]]
    log = os.path.join(args.out, f"{name}.log")
    with open(log, "w") as handle:
        subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    path = os.path.join(out, "trunk_report.txt")
    if not os.path.exists(path):
        return None, log
    lines = open(path).read().splitlines()
    if not lines or not lines[-1].startswith(VERDICT):
        return None, log
    return lines, log


def read_tree(path):
    """Each clock pin's kind, clock and parent, and its late and early arrival"""
    tree = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) != 6:
                raise ValueError(f"{path}:{number}: unread line: {line.strip()}")
            kind, clock, pin, parent, late, early = words
            tree[pin] = ((kind, clock, parent), (float(late), float(early)))
    return tree


def compare_trees(corner, args, faults):
    """The same pins under the same parents, and the largest arrival difference"""
    frozen = read_tree(os.path.join(args.out, "frozen", f"clock_{corner}.txt"))
    changed = read_tree(os.path.join(args.out, "changed", f"clock_{corner}.txt"))
    only_frozen = sorted(set(frozen) - set(changed))
    only_changed = sorted(set(changed) - set(frozen))
    moved = sorted(pin for pin in set(frozen) & set(changed) if frozen[pin][0] != changed[pin][0])
    for label, pins in (("only in the frozen layout", only_frozen), ("only in the changed block", only_changed),
                        ("under another parent", moved)):
        if pins:
            faults.append(f"{corner}: {len(pins)} clock pins {label}, such as {pins[0]}")
    worst = (0.0, "")
    for pin in set(frozen) & set(changed):
        for index in (0, 1):
            difference = abs(changed[pin][1][index] - frozen[pin][1][index])
            if difference > worst[0]:
                worst = (difference, pin)
    return len(frozen), worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frozen", required=True, help="DEF of the frozen layout")
    parser.add_argument("--changed", required=True, help="DEF of the changed block")
    parser.add_argument("--out", required=True)
    parser.add_argument("--corner", action="append", choices=CORNERS, help="one corner alone (default: both)")
    args = parser.parse_args()
    args.corners = args.corner or list(CORNERS)
    try:
        label = speed_grade.current().label
    except speed_grade.GradeError as error:
        sys.exit(f"TRUNK COMPARE FAIL: {error}")
    for path in (args.frozen, args.changed):
        if not os.path.isfile(path):
            sys.exit(f"TRUNK COMPARE FAIL: no layout {path}")
    if os.path.realpath(args.frozen) == os.path.realpath(args.changed):
        print(f"note: {args.changed} is the frozen layout itself")
    os.makedirs(args.out, exist_ok=True)
    print(f"frozen layout {args.frozen}, changed block {args.changed}, corners {' '.join(args.corners)}, "
          f"both extracted by the trunk report ({label})")

    layouts = {"frozen": args.frozen, "changed": args.changed}
    with ThreadPoolExecutor(len(layouts)) as pool:
        results = dict(zip(layouts, pool.map(lambda name: report(name, layouts[name], args), layouts)))
    for name, (lines, log) in results.items():
        if lines is None:
            sys.exit(f"TRUNK COMPARE FAIL: the {name} layout's trunk report reached no verdict (see {log})")

    faults = []
    for name, (lines, _) in results.items():
        print(f"{name}: {lines[-1]}")
        for line in lines:
            if line.startswith("trunk_core_"):
                print(f"  {line}")
        if not lines[-1].endswith(": PASS"):
            faults.append(f"the {name} layout misses its targets: {lines[-1]}")

    frozen_lines, changed_lines = results["frozen"][0], results["changed"][0]
    differing = [(number, before, after) for number, (before, after)
                 in enumerate(zip(frozen_lines, changed_lines), 1) if before != after]
    if len(frozen_lines) != len(changed_lines):
        faults.append(f"the reports have {len(frozen_lines)} and {len(changed_lines)} lines")
    if differing:
        faults.append(f"{len(differing)} lines of the reports differ")
        for number, before, after in differing[:10]:
            print(f"line {number} frozen:  {before}")
            print(f"line {number} changed: {after}")

    try:
        for corner in args.corners:
            pins, (difference, pin) = compare_trees(corner, args, faults)
            print(f"{corner}: {pins} clock pins, largest arrival difference {difference * 1000:.2f} ps"
                  f"{f' at {pin}' if pin else ''}")
    except (OSError, ValueError) as error:
        sys.exit(f"TRUNK COMPARE FAIL: {error}")

    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        print(f"TRUNK COMPARE FAIL: {len(faults)} faults ({label})")
        return 1
    print(f"TRUNK COMPARE PASS: {len(frozen_lines)} lines equal, the same clock trees, both within the targets ({label})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
