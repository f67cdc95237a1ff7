#!/usr/bin/env python3
"""Clock arrival at every sink of a changed block against the frozen layout,
both extracted here by the same rules, with each trunk report's targets"""

import argparse
import os
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

import speed_grade

CORNERS = ("slow", "fast")
LABELS = {"slow": "ss", "fast": "ff"}
VERDICT = "trunk report, "

# A metal-only change routes new wires beside clock nets and may move some
# of theirs by a track, so each sink may differ by this much. clk_core
# insertion keeps 50 ps of the specification's 3.5 ns for the difference
# between this extraction and sign-off's.
SINK_TOLERANCE = 0.015
CORE_INSERTION = 3.45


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
    """The same sinks under the same parents in both layouts, and the largest
    arrival difference at a sink of each clock, late or early"""
    frozen = read_tree(os.path.join(args.out, "frozen", f"clock_{corner}.txt"))
    changed = read_tree(os.path.join(args.out, "changed", f"clock_{corner}.txt"))
    label = LABELS[corner]
    for name, tree in (("frozen", frozen), ("changed", changed)):
        if not any(kind == "sink" for (kind, _, _), _ in tree.values()):
            faults.append(f"{label}: no clock sinks in the {name} layout's dump")
    only_frozen = sorted(set(frozen) - set(changed))
    only_changed = sorted(set(changed) - set(frozen))
    moved = sorted(pin for pin in set(frozen) & set(changed) if frozen[pin][0] != changed[pin][0])
    for text, pins in (("only in the frozen layout", only_frozen), ("only in the changed block", only_changed),
                       ("under another parent or clock", moved)):
        if pins:
            faults.append(f"{label}: {len(pins)} clock pins {text}, such as {pins[0]}")

    rows = []
    table = []
    clocks = sorted({node[0][1] for node in frozen.values() if node[0][0] == "sink"}
                    | {node[0][1] for node in changed.values() if node[0][0] == "sink"})
    for clock in clocks:
        frozen_sinks = {pin for pin, node in frozen.items() if node[0][:2] == ("sink", clock)}
        changed_sinks = {pin for pin, node in changed.items() if node[0][:2] == ("sink", clock)}
        both = frozen_sinks & changed_sinks
        worst = (-1.0, "-")
        for pin in sorted(both):
            (late_before, early_before), (late_after, early_after) = frozen[pin][1], changed[pin][1]
            difference = max(abs(late_after - late_before), abs(early_after - early_before))
            table.append((pin, clock, late_before, late_after, early_before, early_after, difference))
            if difference > worst[0]:
                worst = (difference, pin)
        worst = (max(worst[0], 0.0), worst[1])
        passed = worst[0] <= SINK_TOLERANCE and len(both) == len(frozen_sinks) == len(changed_sinks)
        rows.append((label, clock, len(frozen_sinks), len(changed_sinks), len(both), worst[0], worst[1], passed))
        if worst[0] > SINK_TOLERANCE:
            over = sum(1 for row in table if row[1] == clock and row[6] > SINK_TOLERANCE)
            faults.append(f"{label}: {over} sinks of {clock} differ by more than {SINK_TOLERANCE * 1000:.0f} ps, "
                          f"the worst {worst[1]} by {worst[0] * 1000:.1f} ps")
        if not len(both) == len(frozen_sinks) == len(changed_sinks):
            faults.append(f"{label}: {clock} has {len(frozen_sinks)} sinks in the frozen layout and "
                          f"{len(changed_sinks)} in the changed block, {len(both)} in both")

    # Every sink's arrivals, worst first, for the record
    with open(os.path.join(args.out, f"sinks_{corner}.txt"), "w") as handle:
        handle.write("# sink clock late_frozen late_changed early_frozen early_changed difference (ns)\n")
        for pin, clock, *values in sorted(table, key=lambda row: -row[6]):
            handle.write(f"{pin} {clock} " + " ".join(f"{value:.4f}" for value in values) + "\n")

    core = [node[1][0] for node in changed.values() if node[0][:2] == ("sink", "clk_core")]
    return rows, max(core) if core else None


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

    try:
        rows = []
        for corner in args.corners:
            corner_rows, insertion = compare_trees(corner, args, faults)
            rows += corner_rows
            if corner == "slow":
                if insertion is None:
                    faults.append("ss: no clk_core sinks in the changed block")
                elif insertion > CORE_INSERTION:
                    faults.append(f"ss: clk_core insertion {insertion:.3f} ns in the changed block, "
                                  f"over {CORE_INSERTION} ns")
                else:
                    print(f"ss: clk_core insertion {insertion:.3f} ns in the changed block, bar {CORE_INSERTION} ns")
    except (OSError, ValueError) as error:
        sys.exit(f"TRUNK COMPARE FAIL: {error}")
    if "slow" not in args.corners:
        print(f"note: ss is not compared, so the {CORE_INSERTION} ns bar on clk_core insertion is not checked")

    header = ("corner", "clock", "sinks frozen", "sinks changed", "compared", "worst (ps)", "worst sink", "")
    table = [header] + [(corner, clock, str(frozen), str(changed), str(both), f"{worst * 1000:.2f}", pin,
                         "" if passed else "MISS")
                        for corner, clock, frozen, changed, both, worst, pin, passed in rows]
    widths = [max(len(row[column]) for row in table) for column in range(len(header))]
    print()
    for index, row in enumerate(table):
        print("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
        if index == 0:
            print("  ".join("-" * width for width in widths).rstrip())
    print()

    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        print(f"TRUNK COMPARE FAIL: {len(faults)} faults ({label})")
        return 1
    compared = sum(row[4] for row in rows)
    print(f"TRUNK COMPARE PASS: {compared} sink arrivals within {SINK_TOLERANCE * 1000:.0f} ps of the frozen "
          f"layout's at {' and '.join(LABELS[corner] for corner in args.corners)}, the same clock trees, "
          f"both within the targets ({label})")
    return 0

if __name__ == "__main__":
    sys.exit(main())
