#!/usr/bin/env python3
"""Placed pins against the outline's pin plan.

Usage: check_pins.py LAYOUT.def PIN_PLAN

Every signal pin of the DEF must be in the plan and every planned pin in the
DEF, each with the plan's layer and rectangle, and the pins along each edge
of the die in the plan's order. Prints PINS PASS or PINS FAIL with each
difference.
"""
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import pin_plan  # noqa: E402


def order(pins, width, height):
    edges = {}
    for pin in pins:
        edge = pin_plan.edge_of(pin, width, height)
        key = pin[2] + pin[4] if edge in ("south", "north") else pin[3] + pin[5]
        edges.setdefault(edge, []).append((key, pin[0]))
    return {edge: [name for _, name in sorted(entries)] for edge, entries in edges.items()}


def main():
    if len(sys.argv) != 3:
        print(__doc__)
        return 2
    def_path, plan_path = sys.argv[1:]
    for path in (def_path, plan_path):
        if not os.path.isfile(path):
            print(f"PINS FAIL: no {path}")
            return 1
    die, placed = pin_plan.read_def(def_path)
    (width, height), planned = pin_plan.read_plan(plan_path)
    problems = []
    if die[0] != 0 or die[1] != 0 or die[2] != width or die[3] != height:
        problems.append(f"die {die} is not the plan's 0 0 {width} {height}")
    placed_by_name = {pin[0]: pin for pin in placed}
    planned_by_name = {pin[0]: pin for pin in planned}
    for name in sorted(set(planned_by_name) - set(placed_by_name)):
        problems.append(f"planned pin {name} is not in the layout")
    for name in sorted(set(placed_by_name) - set(planned_by_name)):
        problems.append(f"pin {name} is not in the plan")
    same = 0
    for name in sorted(set(placed_by_name) & set(planned_by_name)):
        have, want = placed_by_name[name][1:], planned_by_name[name][1:]
        if have == want:
            same += 1
        else:
            problems.append(f"pin {name} is {have[0]} {' '.join(f'{v / 1000:.3f}' for v in have[1:])}, "
                            f"planned {want[0]} {' '.join(f'{v / 1000:.3f}' for v in want[1:])}")
    if not problems:
        have_order = order(placed, width, height)
        want_order = order(planned, width, height)
        for edge in sorted(set(have_order) | set(want_order)):
            if have_order.get(edge) != want_order.get(edge):
                problems.append(f"the {edge} edge's pins are not in the plan's order")
    print(f"pins: {len(placed)} placed, {len(planned)} planned, {same} on the plan's layer and rectangle")
    for problem in problems:
        print(f"  {problem}")
    print("PINS FAIL" if problems else "PINS PASS")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
