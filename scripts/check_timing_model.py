#!/usr/bin/env python3
"""The timing models against the flat block: at each corner, every port's
worst setup and hold slack under the specification's budgets, once on the
final netlist with that corner's parasitics and once on the model inside a
wrapper. They must agree within the limit."""

import argparse
import os
import shlex
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

import speed_grade
from check_netlist_ports import ParseError, netlist_ports

LIMIT_NS = 0.050


def write_wrapper(ports, top, path):
    lines = [f"module {top}_wrapper ({', '.join(ports)});"]
    for name, (direction, bits) in ports.items():
        width = "" if bits is None else f"[{bits[0]}:{bits[1]}] "
        lines.append(f"  {direction} {width}{name};")
    lines.append(f"  {top} u_block ({', '.join(f'.{name}({name})' for name in ports)});")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def session(args, corner, side, top):
    out = os.path.join(args.out, f"{corner}_{side}.txt")
    log = os.path.join(args.out, f"{corner}_{side}.log")
    if os.path.exists(out):
        os.remove(out)
    environment = dict(os.environ, SLACK_CORNER=corner, SLACK_SIDE=side, SLACK_OUT=out)
    if side == "block":
        environment.update(SLACK_NETLIST=os.path.join(args.views, f"{top}.v"), SLACK_TOP=top,
                           SLACK_SPEF=os.path.join(args.views, f"{top}_{corner}.spef"))
    else:
        environment.update(SLACK_NETLIST=os.path.join(args.out, "wrapper.v"), SLACK_TOP=f"{top}_wrapper",
                           SLACK_MODEL=os.path.join(args.views, f"{top}_func_{corner}.lib"))
    with open(log, "w") as handle:
        status = subprocess.run(shlex.split(args.session) + ["scripts/model_slack.tcl"], env=environment,
                                stdout=handle, stderr=subprocess.STDOUT).returncode
    if status or not os.path.exists(out):
        raise RuntimeError(f"the {side} session at {corner} failed, see {log}")
    try:
        args.grade.check_session(open(log).read(), log)
    except speed_grade.GradeError as error:
        raise RuntimeError(str(error))
    slacks = {}
    with open(out) as handle:
        for line in handle:
            name, direction, setup, hold = line.split()
            slacks[name] = (direction, setup, hold)
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--session", required=True, help="command that runs a timing script")
    parser.add_argument("--views", default="build/views")
    parser.add_argument("--out", default="build/checks/views")
    parser.add_argument("--corners", nargs="+", default=["ss", "tt", "ff"])
    parser.add_argument("--jobs", type=int, default=3)
    args = parser.parse_args()
    try:
        args.grade = speed_grade.current()
    except speed_grade.GradeError as error:
        sys.exit(f"model check: {error}")
    label = args.grade.label

    design = args.grade.design
    top = design["top"]

    os.makedirs(args.out, exist_ok=True)
    try:
        ports = netlist_ports(os.path.join(args.views, f"{top}.v"), top)
    except (ParseError, OSError) as error:
        sys.exit(f"model check: {error}")
    write_wrapper(ports, top, os.path.join(args.out, "wrapper.v"))

    runs = [(corner, side) for corner in args.corners for side in ("block", "model")]
    with ThreadPoolExecutor(args.jobs) as pool:
        futures = {run: pool.submit(session, args, *run, top) for run in runs}
        try:
            results = {run: future.result() for run, future in futures.items()}
        except RuntimeError as error:
            sys.exit(f"model check: {error}")

    faults = []
    summary = []
    for corner in args.corners:
        block = results[(corner, "block")]
        model = results[(corner, "model")]
        if set(block) != set(model):
            faults.append(f"{corner}: the two sessions list different ports")
        if len(block) == 0:
            faults.append(f"{corner}: no port was timed")
        worst = {}
        timed = 0
        for name in sorted(set(block) & set(model)):
            for index, check in ((1, "setup"), (2, "hold")):
                flat, abstract = block[name][index], model[name][index]
                if flat == "none" and abstract == "none":
                    continue
                if "none" in (flat, abstract):
                    faults.append(f"{corner} {name} {check}: flat {flat}, model {abstract}")
                    continue
                difference = float(abstract) - float(flat)
                timed += 1
                if check not in worst or abs(difference) > abs(worst[check][0]):
                    worst[check] = (difference, name, flat, abstract)
                if abs(difference) > LIMIT_NS:
                    faults.append(f"{corner} {name} {check}: flat {flat}, model {abstract} ({difference * 1000:+.1f} ps, {label})")
        for check, (difference, name, flat, abstract) in sorted(worst.items()):
            summary.append(f"{corner} worst {check} difference {difference * 1000:+.1f} ps at {name} "
                           f"(flat {flat}, model {abstract}, {label})")
        summary.append(f"{corner}: {timed} port checks compared at the {label}, limit {LIMIT_NS * 1000:.0f} ps")

    report = summary + [f"FAIL {fault}" for fault in faults]
    report.append(f"{len(faults)} faults at the {label}")
    with open(os.path.join(args.out, "summary.txt"), "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
