#!/usr/bin/env python3
"""Scan shift simulation through every chain of the latest stitched netlist.

Usage: check_scan.py BUILD_DIR [NETLIST.v]
"""
import os
import re
import shutil
import subprocess
import sys
from collections import Counter

import speed_grade

FLOW_DIR = os.environ.get("FLOW_DIR", "build/flow")
STAGE_NETLISTS = ["final.v", "route.v", "cts.v", "place.v"]
CHAINS = 8
KIT = os.environ.get("KIT", os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A/libs.ref"))
CELL_LEF = os.path.join(KIT, "sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef")
CELL_MODELS = [os.path.join(KIT, "sky130_fd_sc_hd/verilog/primitives.v"),
               os.path.join(KIT, "sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v")]
SRAM_MODEL = "tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"
HARNESS = "tests/scan/scan_shift_tb.sv"
SPARE_FLOP = re.compile(r"^spare_flop_([a-z]\w*?)_\d+$")
INSTANCE = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[\w\[\]]+)\s*=\s*(\\\S+\s|[\w\[\]]+)\s*$")
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", re.S)


class TraceError(Exception):
    pass


def newest_netlist():
    found = [os.path.join(FLOW_DIR, name) for name in STAGE_NETLISTS if os.path.isfile(os.path.join(FLOW_DIR, name))]
    if not found:
        return None
    return max(found, key=os.path.getmtime)


def cell_outputs():
    outputs = {}
    name = pin = None
    for line in open(CELL_LEF):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            name = words[1]
            outputs[name] = set()
        elif name and words[0] == "PIN":
            pin = words[1]
        elif name and pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
            outputs[name].add(pin)
    return outputs


def read_netlist(path, outputs):
    """Driver of every single-bit net, and the pins of every cell"""
    drivers = {}
    cells = {}
    text = open(path).read()
    body = text[text.index(");") + 2:]
    for statement in body.split(";"):
        alias = ASSIGN.match(statement)
        if alias:
            drivers[alias.group(1).strip()] = ("assign", alias.group(2).strip())
            continue
        match = INSTANCE.match(statement)
        if not match:
            continue
        master, name, connections = match.groups()
        pins = {pin: net.strip() for pin, net in PIN.findall(connections)}
        cells[name] = (master, pins)
        for pin in outputs.get(master, ()):
            net = pins.get(pin, "")
            if net and not net.startswith("{"):
                drivers[net] = (name, pin)
    return cells, drivers


def trace_chain(chain, cells, drivers):
    """Flops from scan_out back to scan_in, and whether the path inverts"""
    net = f"scan_out[{chain}]"
    source = f"scan_in[{chain}]"
    flops = 0
    invert = False
    seen = set()
    while net != source:
        if net in seen or net not in drivers:
            raise TraceError(f"chain {chain}: net {net} has no driver on the way to {source}")
        seen.add(net)
        name, pin = drivers[net]
        if name == "assign":
            net = pin
            continue
        master, pins = cells[name]
        inputs = [key for key in pins if key not in ("VPWR", "VGND", "VPB", "VNB") and key != pin]
        if "SCD" in pins and pin in ("Q", "Q_N"):
            flops += 1
            invert ^= pin == "Q_N"
            net = pins["SCD"]
        elif inputs == ["A"] and pin in ("X", "Y"):
            invert ^= pin == "Y"
            net = pins["A"]
        else:
            raise TraceError(f"chain {chain}: {name} ({master}) pin {pin} is neither a flop nor a buffer")
    return flops, invert


def spare_flops(cells, drivers, failures):
    """Spare flops by region. Each must hold a tie cell's constant and drive
    nothing, which is why it can stay out of the chains."""
    regions = Counter()
    for name, (master, pins) in cells.items():
        match = SPARE_FLOP.match(name)
        if not match:
            continue
        regions[match.group(1)] += 1
        if "SCD" in pins:
            failures.append(f"spare flop {name} is a scan flop ({master})")
        if pins.get("Q") or pins.get("Q_N"):
            failures.append(f"spare flop {name} drives {pins.get('Q') or pins.get('Q_N')}")
        source, _ = drivers.get(pins.get("D", ""), (None, None))
        if source is None or source == "assign" or not cells[source][0].endswith("__conb_1"):
            failures.append(f"spare flop {name} has data {pins.get('D') or 'open'}, not from a tie cell")
    return regions


def read_report(path):
    lengths = {}
    if not os.path.isfile(path):
        return lengths
    for line in open(path):
        words = line.split()
        if len(words) != 5 or not words[0].isdigit() or not words[2].isdigit():
            raise ValueError(f"{path}: unread line: {line.strip()}")
        lengths[int(words[0])] = int(words[2])
    return lengths


def main():
    if len(sys.argv) < 2:
        print(__doc__)
        return 2
    build = sys.argv[1]
    try:
        label = speed_grade.current().label
    except speed_grade.GradeError as error:
        print(f"SCAN FAIL: {error}")
        return 1
    netlist = sys.argv[2] if len(sys.argv) > 2 else newest_netlist()
    if not netlist or not os.path.isfile(netlist):
        print(f"SCAN FAIL: no stitched netlist in {FLOW_DIR}")
        return 1
    missing = [file for file in [CELL_LEF, *CELL_MODELS, SRAM_MODEL, HARNESS] if not os.path.isfile(file)]
    if missing:
        print(f"SCAN FAIL: missing {' '.join(missing)}")
        return 1
    os.makedirs(build, exist_ok=True)

    # A copy, so that a stage rerun in the flow cannot change it under the simulator
    copy = os.path.join(build, "netlist.v")
    shutil.copyfile(netlist, copy)
    print(f"netlist: {netlist}, {label} (the shift runs at 50 ns on every clock)")

    # Lengths from the flow's stitching report, checked against a trace of
    # each chain from scan_out back to scan_in
    failures = []
    try:
        report = read_report(os.path.join(FLOW_DIR, "scan_chains.txt"))
    except ValueError as error:
        print(f"SCAN FAIL: {error}")
        return 1
    cells, drivers = read_netlist(copy, cell_outputs())

    # Spare flops, outside the chains
    regions = spare_flops(cells, drivers, failures)
    print(f"spare flops left out of the chains: {sum(regions.values())} "
          f"({', '.join(f'{region} {count}' for region, count in sorted(regions.items())) or 'none in this netlist'}), "
          f"since their data is tied and their outputs drive nothing")
    lengths = {}
    inverts = {}
    for chain in range(CHAINS):
        try:
            traced, inverts[chain] = trace_chain(chain, cells, drivers)
        except TraceError as error:
            failures.append(str(error))
            traced, inverts[chain] = None, False
        reported = report.get(chain)
        print(f"chain {chain}: {reported} flops in the stitching report, {traced} traced in the netlist")
        if reported is not None and traced is not None and reported != traced:
            failures.append(f"chain {chain}: the netlist has {traced} flops, the stitching report {reported}")
        lengths[chain] = reported if reported is not None else traced
        if lengths[chain] is None:
            failures.append(f"chain {chain}: no length from the report or the netlist")
    if any(length is None for length in lengths.values()):
        for failure in failures:
            print(f"FAIL {failure}")
        print("SCAN FAIL: a chain has no length to simulate")
        return 1

    file_list = os.path.join(build, "files.f")
    with open(file_list, "w") as handle:
        handle.write("+define+FUNCTIONAL\n+define+UNIT_DELAY=#1\n")
        handle.write("\n".join(CELL_MODELS + [SRAM_MODEL, copy, HARNESS]) + "\n")
    plusargs = [f"+length{chain}={lengths[chain]}" for chain in range(CHAINS)]
    plusargs += [f"+invert{chain}={int(inverts[chain])}" for chain in range(CHAINS)]
    log = os.path.join(build, "sim.log")
    status = subprocess.run(["tools/four_state_sim.sh", "netlist", file_list, "scan_shift_tb", log, *plusargs]).returncode
    text = open(log).read() if os.path.isfile(log) else ""
    for line in text.splitlines():
        if line.startswith(("chain ", "FIGURE")):
            print(f"{line} ({label})")

    figures = dict(re.findall(r"^FIGURE (\w+) (\d+)$", text, re.M))
    if "scan_chains_passed" not in figures:
        print(f"SCAN FAIL: the simulation reached no verdict (see {log})")
        return 1
    passed = int(figures["scan_chains_passed"])
    for failure in failures:
        print(f"FAIL {failure}")
    if status != 0 or passed != CHAINS or failures or "SCAN PASS" not in text:
        print(f"SCAN FAIL: {passed} of {CHAINS} chains shift at the {label} (see {log})")
        return 1
    print(f"SCAN PASS: {passed} of {CHAINS} chains shift, {sum(lengths.values())} flops, {label}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
