#!/usr/bin/env python3
"""Failing setup endpoints of a routed layout at the speed grade in SPEED_GRADE, by class."""

import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

GRADES = ("78.75", "90")
CLOCKS = ("clk_core", "clk_rx", "clk_mem", "clk_cfg")
# Clock gate and synchronizer wrappers count with the unit around them
WRAPPERS = {"u_gate", "u_cell", "u_sync", "u_macro"}
PATH_FIELDS = 16
RECORD_FIELDS = {"grade": 4, "unannotated": 1, "total": 2, "tap": 5, "hold": 5, "end": 0}
REQUIRED = {"setup": ("grade", "unannotated", "total", "tap"), "hold": ("grade", "unannotated", "hold"), "bare": ("grade",)}
MESSAGE = re.compile(r"\[(WARNING|ERROR) [A-Z]+-\d+\]")
# A netlist names the fill and tap cells, which have no timing view
PHYSICAL_ONLY = re.compile(r"\[WARNING ORD-2011\] LEF master sky130_fd_sc_hd__(fill|tapvpwrvgnd|decap)_\d+ has no liberty cell")


def fail(message):
    sys.exit(f"grade_paths: {message}")


def loop_patterns(config):
    """LOOP_* settings from the environment that make exports, or else from the flow's config."""
    patterns = {}
    for name in ("LOOP_RECONSTRUCTION", "LOOP_RATE_CONTROL"):
        if os.environ.get(name):
            patterns[name] = os.environ[name]
    if len(patterns) < 2:
        with open(config) as handle:
            for line in handle:
                found = re.match(r"\s*export\s+(LOOP_\w+)\s*=\s*(\S+)\s*$", line)
                if found:
                    patterns.setdefault(found.group(1), found.group(2))
    for name in ("LOOP_RECONSTRUCTION", "LOOP_RATE_CONTROL"):
        if name not in patterns:
            fail(f"{name} is neither in the environment nor in {config}")
    return patterns


def parse_path(fields, where):
    if fields == ["none"]:
        return None
    if len(fields) != PATH_FIELDS:
        fail(f"{where}: a path record has {len(fields)} fields, not {PATH_FIELDS}")
    slack, role, group, start, end, launch, capture, crpr, depth, buffers, cells, wires, adders, adder_delay, \
        clock_to_output, setup = fields
    try:
        return {"slack": float(slack), "role": role, "group": group.replace("-", " "), "start": start, "end": end,
                "launch": None if launch == "-" else float(launch),
                "capture": None if capture == "-" else float(capture),
                "crpr": float(crpr), "depth": int(depth), "buffers": int(buffers),
                "cells": float(cells), "wires": float(wires), "adders": int(adders), "adder_delay": float(adder_delay),
                "clock_to_output": None if clock_to_output == "-" else float(clock_to_output), "setup": float(setup)}
    except ValueError as error:
        fail(f"{where}: {error}")


def session(args, name, environment):
    """One layout-tool session; returns its records, or stops on anything unexpected."""
    out = os.path.join(args.out, f"{name}.txt")
    log = os.path.join(args.out, f"{name}.log")
    if os.path.exists(out):
        os.remove(out)
    env = dict(os.environ, GRADE_OUT=out, **environment)
    with open(log, "w") as handle:
        status = subprocess.run([args.tool, "-threads", "1", "-no_splash", "-exit", "scripts/grade_paths.tcl"],
                                env=env, stdout=handle, stderr=subprocess.STDOUT).returncode
    if status:
        fail(f"the {name} session ended with status {status}, see {log}")
    with open(log) as handle:
        messages = [line.strip() for line in handle if MESSAGE.search(line) and not PHYSICAL_ONLY.search(line)]
    if messages:
        fail(f"the {name} session reported {len(messages)} warnings or errors, the first: {messages[0]}")
    if not os.path.exists(out):
        fail(f"the {name} session wrote no {out}")

    records = {"path": [], "pins": {}}
    with open(out) as handle:
        lines = handle.read().split("\n")
    if lines[-1] == "":
        lines.pop()
    if not lines or lines[-1] != "end":
        fail(f"{out} ends early")
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        kind, values = fields[0], fields[1:]
        where = f"{out}:{number}"
        if kind == "path":
            if len(values) < 3:
                fail(f"{where}: unreadable path record")
            records["path"].append((values[0], values[1], parse_path(values[2:], where)))
        elif kind == "pins":
            if len(values) < 4 or not all(re.fullmatch(r"\S+ [\^v]", value) for value in values[2:]):
                fail(f"{where}: unreadable pins record")
            records["pins"][(values[0], values[1])] = values[2:]
        elif kind in RECORD_FIELDS and len(values) == RECORD_FIELDS[kind]:
            records.setdefault(kind, []).append(values)
        else:
            fail(f"{where}: unreadable line: {line[:100]}")
    for kind in REQUIRED[environment["GRADE_CHECK"]]:
        if kind not in records:
            fail(f"{out} has no {kind} record")
    grade = records["grade"][0]
    if grade[0] != os.environ["SPEED_GRADE"]:
        fail(f"{name}: the session timed grade {grade[0]}, not {os.environ['SPEED_GRADE']}")
    if environment["GRADE_CHECK"] != "bare" and int(records["unannotated"][0][0]):
        fail(f"{name}: {records['unannotated'][0][0]} drivers with loads have no parasitics; is the SPEF this layout's?")
    return records


def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def unit(pin):
    """The instance path of a pin down to its unit, or the port's bus."""
    if "/" not in pin:
        return "port " + re.sub(r"\[\d+\]$", "", pin)
    segments = instance(pin).split(".")[:-1]
    while segments and (not segments[-1].startswith("u_") or segments[-1] in WRAPPERS):
        segments.pop()
    return ".".join(segments) or "(top)"


def skew(path):
    if path["launch"] is None or path["capture"] is None:
        return None
    return path["capture"] + path["crpr"] - path["launch"]


def shares(path):
    """Data delay and the share of it that wires add: the same pins timed
    with their own load alone, against the layout's parasitics."""
    data = path["cells"] + path["wires"]
    wires = data - path["bare"]
    return data, 100 * wires / data, 100 * (data - wires) / data


def classes_of(failing):
    classes = {}
    for key, path in failing:
        classes.setdefault((unit(path["start"]), unit(path["end"])), []).append((key, path))
    return classes


def adders(path):
    return f"{path['adders']} ({path['adder_delay']:.2f})" if path["adders"] else "0"


def text_value(value, digits=3):
    return "-" if value is None else f"{value:.{digits}f}"


def table(header, rows):
    cells = [[str(value) for value in row] for row in [header] + rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(value.ljust(width) for value, width in zip(cells[0], widths)).rstrip(), rule]
    text += ["  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip() for row in cells[1:]]
    return text + [rule, ""]


def heading(title):
    return [title, "-" * len(title), ""]


def summary_section(records, failing, period):
    total_wns, total_tns = (float(value) for value in records["total"][0])
    groups = {key: path for kind, key, path in records["path"] if kind == "group"}
    missing = set(CLOCKS + ("all",)) - set(groups)
    if missing:
        fail(f"no worst path for {', '.join(sorted(missing))}")
    tns_sum = sum(path["slack"] for _, path in failing)
    # Each failing slack is rounded to 1 ps, so the sum may drift by that much per endpoint
    if abs(tns_sum - total_tns) > 0.001 * len(failing) + 0.002:
        fail(f"the failing endpoints add up to {tns_sum:.3f} ns, the timer's total is {total_tns:.3f} ns")
    rows = []
    figures = [("setup_wns", total_wns), ("setup_tns", total_tns), ("setup_failing_endpoints", len(failing))]
    for clock in CLOCKS + ("all",):
        path = groups[clock]
        if clock == "all":
            chosen = [path for _, path in failing]
        else:
            chosen = [path for _, path in failing if path["group"] == clock]
        worst = "-" if path is None else f"{path['slack']:.3f}"
        rows.append((clock if clock != "all" else "every group", worst, f"{sum(item['slack'] for item in chosen):.3f}",
                     len(chosen), "-" if path is None else f"{instance(path['start'])} to {instance(path['end'])}"))
        if clock == "clk_core":
            figures += [("clk_core_setup_wns", path["slack"]),
                        ("clk_core_setup_tns", sum((item["slack"] for item in chosen), 0.0))]
    text = heading("Setup")
    text += [f"Worst slack over every group {total_wns:.3f} ns, total negative slack {total_tns:.3f} ns,",
             f"clk_core at {period} ns. One path for each endpoint.", ""]
    text += table(("clock group", "WNS (ns)", "TNS (ns)", "failing endpoints", "worst path"), rows)
    return text, figures


def class_section(failing):
    rows = []
    for (start, end), entries in sorted(classes_of(failing).items(), key=lambda item: min(path["slack"] for _, path in item[1])):
        paths = [path for _, path in entries]
        worst = min(paths, key=lambda path: path["slack"])
        data, wire_share, cell_share = shares(worst)
        checks = "/".join(sorted({path["role"] for path in paths}))
        rows.append((start, end, len(paths), f"{worst['slack']:.3f}", f"{sum(path['slack'] for path in paths):.3f}",
                     checks, f"{worst['depth']} ({worst['buffers']})", adders(worst), f"{data:.3f}", f"{wire_share:.0f}",
                     f"{cell_share:.0f}", text_value(skew(worst)), f"{worst['setup']:.3f}"))
    text = heading("Failing endpoints by class")
    text += ["A class is the start unit and the end unit. Depth counts the cells of the",
             "class's worst path after the launching register, buffers and inverters in",
             "brackets, and the adder cells (full and half adders) among them with",
             "their delay in brackets. The data delay runs from the launching clock pin",
             "to the endpoint. The wire share is what that delay loses when the same",
             "pins and edges are timed again with each net carrying its pins' load",
             "alone, and the cells take the rest. Skew is the capture clock's arrival",
             "plus the reconvergence credit, less the launch clock's, as the check sees",
             "it (positive helps setup). Setup is the capturing register's setup time.", ""]
    if rows:
        text += table(("start unit", "end unit", "endpoints", "worst (ns)", "TNS (ns)", "check", "depth",
                       "adders", "data (ns)", "wire %", "cell %", "skew (ns)", "setup (ns)"), rows)
    else:
        text += ["No endpoint fails.", ""]
    return text, [("failing_classes", len(rows))]


def loop_section(records):
    loops = [(key.split("/"), path) for kind, key, path in records["path"] if kind == "loop"]
    if not loops:
        fail("no loop records")
    rows = []
    figures = []
    worst = {}
    for (decoder, loop, paths), path in sorted(loops, key=lambda item: item[0]):
        if path is None:
            fail(f"no {paths} path of the {loop} loop in decoder {decoder}")
        data, wire_share, _ = shares(path)
        inside = f"g_decoder[{decoder}].u_slice_decoder."
        rows.append((decoder, loop.replace("_", " "), "into" if paths == "into" else "loop to loop", f"{path['slack']:.3f}",
                     text_value(skew(path)), f"{path['depth']} ({path['buffers']})", adders(path), f"{data:.3f}",
                     f"{wire_share:.0f}", f"{path['setup']:.3f}", instance(path["start"]).replace(inside, ""),
                     instance(path["end"]).replace(inside, "")))
        key = f"{loop}_{paths}"
        if key not in worst or path["slack"] < worst[key]["slack"]:
            worst[key] = path
    for key, path in sorted(worst.items()):
        figures += [(f"{key}_slack", path["slack"]), (f"{key}_skew", skew(path))]

    taps = {}
    for decoder, tap, count, earliest, latest in records["tap"]:
        taps.setdefault(decoder, []).append((tap, int(count), float(earliest), float(latest)))
    spread_rows = []
    tap_rows = []
    for decoder, entries in sorted(taps.items()):
        earliest = min(entry[2] for entry in entries)
        latest = max(entry[3] for entry in entries)
        spread_rows.append((decoder, sum(entry[1] for entry in entries), len(entries), f"{earliest:.3f}", f"{latest:.3f}",
                            f"{latest - earliest:.3f}"))
        figures.append((f"decoder{decoder}_loop_clock_spread", latest - earliest))
        for tap, count, first, last in sorted(entries, key=lambda entry: -entry[1]):
            tap_rows.append((decoder, tap, count, f"{first:.3f}", f"{last:.3f}", f"{last - first:.3f}"))

    text = heading("Decoder loops")
    text += ["Worst clk_core setup path into each loop's registers, and the worst that",
             "also starts there, reset recovery aside. Registers are named within the",
             "decoder's slice_decoder, and the other columns read as in the class table.", ""]
    text += table(("decoder", "loop", "paths", "slack (ns)", "skew (ns)", "depth", "adders", "data (ns)", "wire %",
                   "setup (ns)", "from", "to"), rows)
    text += ["Late clock arrival at the lane and history registers of each decoder core,",
             "and the taps of the clock tree that they hang from.", ""]
    text += table(("decoder", "registers", "taps", "earliest (ns)", "latest (ns)", "spread (ns)"), spread_rows)
    text += table(("decoder", "tap", "registers", "earliest (ns)", "latest (ns)", "spread (ns)"), tap_rows)
    return text, figures


def gate_section(records):
    gates = [(key, path) for kind, key, path in records["path"] if kind == "gate"]
    if not gates:
        fail("no regional gate records")
    rows = []
    for gate, path in sorted(gates):
        if path is None:
            fail(f"no enable path into {gate}")
        data, wire_share, _ = shares(path)
        rows.append((gate, f"{path['slack']:.3f}", instance(path["start"]), text_value(path["launch"]),
                     text_value(path["capture"]), text_value(skew(path)), f"{path['depth']} ({path['buffers']})",
                     f"{data:.3f}", f"{wire_share:.0f}"))
    text = heading("Regional gate enables")
    text += ["Worst setup path into the enable of each regional clock gate. The gate sees",
             "its clock near the root, while the launching register is clocked at a leaf.", ""]
    text += table(("gate", "slack (ns)", "launching register", "launch clock (ns)", "gate clock (ns)", "skew (ns)",
                   "depth", "data (ns)", "wire %"), rows)
    return text, [("gate_enable_slack", min(path["slack"] for _, path in gates))]


def hold_section(records, corner):
    worst, total, count, start, end = records["hold"][0]
    text = heading(f"Hold at {corner}")
    text += [f"Worst hold slack {float(worst):.3f} ns ({instance(start)} to {instance(end)}),",
             f"total {float(total):.3f} ns, {int(count)} failing endpoints.", ""]
    return text, [("hold_wns", float(worst)), ("hold_tns", float(total)), ("hold_failing_endpoints", int(count))]


def main():
    parser = argparse.ArgumentParser()
    layout = parser.add_mutually_exclusive_group(required=True)
    layout.add_argument("--def", dest="def_file")
    layout.add_argument("--netlist")
    parser.add_argument("--spef", required=True, help="sign-off's parasitics at the setup corner")
    parser.add_argument("--corner", default="ss", choices=("ss", "tt", "ff"))
    parser.add_argument("--hold-spef", help="sign-off's parasitics at the hold corner, for an optional hold summary")
    parser.add_argument("--hold-corner", default="ff", choices=("ss", "tt", "ff"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--tool", required=True, help="the layout tool")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--layout", default=None, help="how the report names the layout")
    args = parser.parse_args()

    grade = os.environ.get("SPEED_GRADE")
    if grade not in GRADES:
        fail(f"SPEED_GRADE must be one of {', '.join(GRADES)}, not {grade!r}")
    for name in ("KIT", "TOP"):
        if name not in os.environ:
            fail(f"{name} is not set")
    layout_file = args.def_file or args.netlist
    for path in filter(None, (layout_file, args.spef, args.hold_spef, args.config)):
        if not os.path.isfile(path):
            fail(f"no {path}")
    os.makedirs(args.out, exist_ok=True)

    patterns = loop_patterns(args.config)
    common = dict(patterns, GRADE_DEF=args.def_file) if args.def_file else dict(patterns, GRADE_NETLIST=args.netlist)
    jobs = {"setup": dict(common, GRADE_SPEF=args.spef, GRADE_CORNER=args.corner, GRADE_CHECK="setup")}
    if args.hold_spef:
        jobs["hold"] = dict(common, GRADE_SPEF=args.hold_spef, GRADE_CORNER=args.hold_corner, GRADE_CHECK="hold")
    with ThreadPoolExecutor(max(1, args.jobs)) as pool:
        results = dict(zip(jobs, pool.map(lambda job: session(args, job, jobs[job]), jobs)))

    setup = results["setup"]
    period = setup["grade"][0][1]
    failing = [(key, path) for kind, key, path in setup["path"] if kind == "failing"]
    if any(path is None for _, path in failing):
        fail("an empty failing path record")

    # The paths that the tables show, timed again without wires
    chosen = {("gate", key) for kind, key, path in setup["path"] if kind == "gate" and path}
    chosen |= {("loop", key) for kind, key, path in setup["path"] if kind == "loop" and path}
    for entries in classes_of(failing).values():
        chosen.add(("failing", min(entries, key=lambda entry: entry[1]["slack"])[0]))
    requests = os.path.join(args.out, "bare_paths.txt")
    with open(requests, "w") as handle:
        for kind, key in sorted(chosen):
            if (kind, key) not in setup["pins"]:
                fail(f"no pins of the {kind} path {key}")
            handle.write("\t".join(["bare", f"{kind}|{key}"] + setup["pins"][(kind, key)]) + "\n")
    bare = session(args, "bare", dict(common, GRADE_PATHS=requests, GRADE_CORNER=args.corner, GRADE_CHECK="bare"))
    bare_data = {key: path for kind, key, path in bare["path"] if kind == "bare"}
    for kind, key, path in setup["path"]:
        if (kind, key) in chosen:
            again = bare_data.get(f"{kind}|{key}")
            if again is None:
                fail(f"the {kind} path {key} was not found again without wires")
            if (again["start"], again["end"], again["depth"]) != (path["start"], path["end"], path["depth"]):
                fail(f"the {kind} path {key} came out as another path without wires")
            path["bare"] = again["cells"] + again["wires"]

    text = [f"Setup at speed grade {grade} MHz (clk_core {period} ns), mode func, {args.corner}",
            "=" * 72, "",
            f"Layout {args.layout or layout_file}, parasitics {args.spef}.", ""]
    figures = [("clk_core_period", float(period))]
    for part in (summary_section(setup, failing, period), class_section(failing), loop_section(setup), gate_section(setup)):
        text += part[0]
        figures += part[1]
    if "hold" in results:
        part = hold_section(results["hold"], args.hold_corner)
        text += part[0]
        figures += part[1]
    text += heading("Figures")
    text += [f"    {key}  {text_value(value) if not isinstance(value, int) else value}" for key, value in figures]
    report = "\n".join(text) + "\n"
    with open(os.path.join(args.out, "grade_paths.txt"), "w") as handle:
        handle.write(report)
    print(report, end="")


if __name__ == "__main__":
    main()
