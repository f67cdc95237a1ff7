#!/usr/bin/env python3
"""Trunk report: each regional gate's clock arrival, and the insertion delay and
skew of each region and clock, from the routed layout at ss and ff."""

import argparse
import os
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

import speed_grade

CORNERS = {"slow": "ss", "fast": "ff"}
PENDING = "signoff/pending"
OUTLINE = os.environ.get("OUTLINE", "standard")

# Targets in ns: gate clock pins, then insertion and skew of each clock
GATE_ARRIVAL = 1.0
INSERTION = {"clk_core": 3.5, "clk_rx": 3.0, "clk_mem": 3.0, "clk_cfg": 3.0}
SKEW = {"clk_core": 0.6, "clk_rx": 0.5, "clk_mem": 0.5, "clk_cfg": 0.5}


def dump(corner, args):
    """Runs the layout tool on one corner and returns its dump file."""
    out = os.path.join(args.out, f"clock_{corner}.txt")
    env = dict(os.environ, TRUNK_CORNER=corner, TRUNK_DEF=args.def_file, TRUNK_OUT=out,
               TRUNK_SPEF=args.spef.get(corner, ""))
    log = os.path.join(args.out, f"clock_{corner}.log")
    with open(log, "w") as handle:
        status = subprocess.run([args.tool, "-no_splash", "-exit", "scripts/trunk_report.tcl"],
                                env=env, stdout=handle, stderr=subprocess.STDOUT).returncode
    if status or not os.path.exists(out):
        sys.exit(f"trunk report: the {corner} corner's session failed, see {log}")
    try:
        args.grade.check_session(open(log).read(), log)
    except speed_grade.GradeError as error:
        sys.exit(f"trunk report: {error}")
    return out


def read_tree(path):
    nodes = {}
    children = {}
    with open(path) as handle:
        for line in handle:
            kind, clock, pin, parent, late, early = line.split()
            nodes[pin] = (kind, clock, parent, float(late), float(early))
            children.setdefault(parent, []).append(pin)
    return nodes, children


def skew(root, nodes, children, chosen):
    """Largest late-minus-early gap between two chosen sinks below root, less
    the pessimism of the path that they share (late minus early at the last
    common pin). Returns (skew, latest late, earliest early)."""
    worst = None
    order = []
    stack = [root]
    while stack:
        pin = stack.pop()
        order.append(pin)
        stack.extend(children.get(pin, []))
    bounds = {}
    for pin in reversed(order):
        kind, _, _, late, early = nodes[pin]
        if kind == "sink":
            bounds[pin] = (late, early) if pin in chosen else None
            continue
        below = [bounds[child] for child in children.get(pin, []) if bounds.get(child)]
        if not below:
            bounds[pin] = None
            continue
        pessimism = late - early
        if len(below) > 1:
            for index, (child_late, _) in enumerate(below):
                others = [other_early for other, (_, other_early) in enumerate(below) if other != index]
                gap = child_late - min(others) - pessimism
                worst = gap if worst is None else max(worst, gap)
        bounds[pin] = (max(item[0] for item in below), min(item[1] for item in below))
    if worst is None:
        worst = 0.0
    latest, earliest = bounds[root]
    return worst, latest, earliest


def region_of(pin, nodes):
    """The regional gate above a pin, or None for the ungated branch."""
    while pin in nodes:
        kind, _, parent, _, _ = nodes[pin]
        if kind == "gate" and pin.startswith("u_clock_control.") and "u_gate_" in pin:
            name = pin.split(".u_cell")[0].split(".")[-1]
            if name == "u_gate_decoder":
                index = pin.split("g_decoder_gate")[1].split("]")[0].strip("\\[")
                return f"decoder {index}"
            return name.replace("u_gate_", "")
        pin = parent
    return None


STAGES = ("pin buffer", "root trunk", "gate", "driver", "trunk and tap", "padding", "leaf gate", "leaf levels")


def stage_of(pin, kind):
    name = pin.split("/")[0]
    if kind == "gate":
        return "gate" if name.startswith("u_clock_control.") else "leaf gate"
    if kind in ("gate_clock", "sink"):
        return None
    if "_pad" in name:
        return "padding"
    if name.startswith(("clock_trunk_core", "clock_driver_rx", "clock_driver_mem", "clock_driver_cfg")) and kind == "buffer":
        return "pin buffer" if name.startswith("clock_trunk_core") else "driver"
    if name.startswith("clock_trunk_"):
        return "driver"
    if name.startswith("clock_driver_"):
        return "driver"
    if name.startswith(("clock_tap_", "clock_macro_", "clock_gates_")):
        return "trunk and tap"
    return "leaf levels"


def budget(pin, nodes, column):
    """Where the delay of one sink's clock path goes: each stage's share of
    the arrival, by the kind of cell that ends it, and the leaf levels."""
    shares = dict.fromkeys(STAGES, 0.0)
    levels = 0
    while pin in nodes:
        kind, _, parent, late, early = nodes[pin]
        if parent not in nodes:
            break
        delay = nodes[pin][column] - nodes[parent][column]
        stage = stage_of(pin, kind)
        if stage is None:
            # a gate's clock pin and a sink: wire from the driver before
            stage = stage_of(parent, nodes[parent][0]) or "root trunk"
            if kind == "gate_clock" and pin.startswith("u_clock_control."):
                stage = "root trunk"
        if stage == "leaf levels" and kind == "buffer":
            levels += 1
        shares[stage] += delay
        pin = parent
    return shares, levels


def budget_table(nodes, label):
    rows = []
    for clock in INSERTION:
        groups = {}
        for pin, node in nodes.items():
            if node[0] == "sink" and node[1] == clock:
                groups.setdefault(region_of(pin, nodes) or ("ungated" if clock == "clk_core" else "all"), []).append(pin)
        for region in sorted(groups):
            for end, column, pick in (("latest", 3, max), ("earliest", 4, min)):
                pin = pick(groups[region], key=lambda sink: nodes[sink][column])
                shares, levels = budget(pin, nodes, column)
                rows.append((label, clock, region, end) + tuple(f"{shares[stage]:.3f}" for stage in STAGES)
                            + (str(levels), f"{nodes[pin][column]:.3f}", pin.split("/")[0]))
    header = ("corner", "clock", "region", "sink") + STAGES + ("levels", "arrival", "register or macro")
    return [header] + rows


def analyse(corner, path):
    nodes, children = read_tree(path)
    label = CORNERS[corner]
    rows = []
    figures = []
    gates = [(pin, nodes[pin][3]) for pin in nodes
             if nodes[pin][0] == "gate_clock" and pin.startswith("u_clock_control.") and "u_gate_" in pin]
    if len(gates) != 4:
        sys.exit(f"trunk report: found {len(gates)} regional gates at {label}")
    for pin, late in sorted(gates):
        rows.append((label, "clk_core", f"gate {region_of(pin.replace('/CLK', '/GCLK'), nodes)} clock pin", "",
                     f"{late:.3f}", "", "", GATE_ARRIVAL, late <= GATE_ARRIVAL))
    worst_gate = max(late for _, late in gates)
    figures.append((f"trunk_gate_arrival_{label}_ns", worst_gate, GATE_ARRIVAL))

    for clock in INSERTION:
        sinks = {pin for pin, node in nodes.items() if node[0] == "sink" and node[1] == clock}
        if not sinks:
            sys.exit(f"trunk report: no sinks of {clock} at {label}")
        groups = {}
        for pin in sinks:
            groups.setdefault(region_of(pin, nodes) or ("ungated" if clock == "clk_core" else "all"), set()).add(pin)
        if len(groups) > 1:
            for region in sorted(groups):
                region_skew, latest, earliest = skew(clock, nodes, children, groups[region])
                rows.append((label, clock, region, len(groups[region]), f"{earliest:.3f}", f"{latest:.3f}",
                             f"{region_skew:.3f}", "", True))
        clock_skew, latest, earliest = skew(clock, nodes, children, sinks)
        passed = latest <= INSERTION[clock] and clock_skew <= SKEW[clock]
        rows.append((label, clock, "all sinks", len(sinks), f"{earliest:.3f}", f"{latest:.3f}", f"{clock_skew:.3f}",
                     f"{INSERTION[clock]} / {SKEW[clock]}", passed))
        short = clock.replace("clk_", "")
        figures.append((f"trunk_{short}_insertion_{label}_ns", latest, INSERTION[clock]))
        figures.append((f"trunk_{short}_skew_{label}_ns", clock_skew, SKEW[clock]))
    return rows, figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--spef", action="append", default=[], help="CORNER=PATH, sign-off's parasitics")
    parser.add_argument("--corner", action="append", choices=list(CORNERS), help="one corner alone (default: both)")
    parser.add_argument("--tool", default="openroad")
    args = parser.parse_args()
    args.spef = dict(item.split("=", 1) for item in args.spef)
    try:
        args.grade = speed_grade.current()
    except speed_grade.GradeError as error:
        sys.exit(f"trunk report: {error}")
    label = args.grade.label
    corners = args.corner or list(CORNERS)
    if not os.path.exists(args.def_file):
        sys.exit(f"trunk report: no layout {args.def_file}")
    for corner, path in list(args.spef.items()):
        if not os.path.exists(path) or os.path.getmtime(path) < os.path.getmtime(args.def_file):
            print(f"trunk report: {path} is missing or older than the layout, so the {corner} corner is extracted here")
            del args.spef[corner]
    os.makedirs(args.out, exist_ok=True)

    with ThreadPoolExecutor(len(corners)) as pool:
        dumps = dict(zip(corners, pool.map(lambda corner: dump(corner, args), corners)))
    rows = []
    figures = []
    for corner in corners:
        corner_rows, corner_figures = analyse(corner, dumps[corner])
        rows += corner_rows
        figures += corner_figures
    stages = budget_table(read_tree(dumps["slow"])[0], CORNERS["slow"]) if "slow" in dumps else []

    header = ("corner", "clock", "region or pin", "sinks", "earliest (ns)", "latest (ns)", "skew (ns)", "target", "")
    table = [header] + [row[:8] + ("" if row[8] else "MISS",) for row in rows]
    widths = [max(len(str(row[column])) for row in table) for column in range(len(header))]
    lines = ["  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip() for row in table]
    lines.insert(1, "  ".join("-" * width for width in widths))
    misses = [(key, value, limit) for key, value, limit in figures if value > limit]
    # Misses listed in signoff/pending as trunk_report:OUTLINE:KEY stand open;
    # a listed key that this run measured and found met must lose its row
    pending = pending_rows()
    listed = [miss for miss in misses if miss[0] in pending]
    misses = [miss for miss in misses if miss[0] not in pending]
    measured = {key for key, _, _ in figures}
    stale = sorted(key for key in pending if key in measured and key not in {miss[0] for miss in listed})
    lines.insert(0, f"Trunk report at the {label} (clk_core {args.grade.period_ns} ns)")
    lines.insert(1, "")
    lines.append("")
    for key, value, limit in figures:
        note = "" if value <= limit else f"  OPEN (listed in {PENDING})" if key in pending else "  MISS"
        lines.append(f"{key}  {value:.3f} ns against {limit} ({label}){note}")
    if stages:
        lines.append("")
        lines.append("Clock path by stage, latest and earliest sink of each region (ns)")
        widths = [max(len(str(row[column])) for row in stages) for column in range(len(stages[0]))]
        for index, row in enumerate(stages):
            lines.append("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())
            if index == 0:
                lines.append("  ".join("-" * width for width in widths))
    lines.append("")
    for key in stale:
        lines.append(f"{PENDING} lists trunk_report:{OUTLINE}:{key}, but it is met; remove the row")
    if misses or stale:
        verdict = f"{len(misses) + len(stale)} targets missed"
    elif listed:
        verdict = f"OPEN, all targets met but {len(listed)} listed in {PENDING} ({', '.join(key for key, _, _ in listed)})"
    else:
        verdict = "PASS"
    lines.append(f"trunk report, {label}: {verdict}")
    if listed and not (misses or stale):
        lines.append(f"OPEN trunk report: {len(listed)} listed misses ({label})")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    with open(os.path.join(args.out, "trunk_report.txt"), "w") as handle:
        handle.write(text)
    sys.exit(1 if misses or stale else 0)


def pending_rows():
    """The rows of signoff/pending that list a target of this report at this
    outline, as a dict of key to reason"""
    rows = {}
    prefix = f"trunk_report:{OUTLINE}:"
    with open(PENDING) as handle:
        for line in handle:
            if line.startswith(prefix):
                key, _, reason = line.partition(" ")
                if not reason.strip():
                    sys.exit(f"trunk report: {PENDING} row {key} gives no reason")
                rows[key[len(prefix):]] = reason.strip()
    return rows


if __name__ == "__main__":
    main()
