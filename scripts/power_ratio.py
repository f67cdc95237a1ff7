#!/usr/bin/env python3
"""Idle-to-full ratio of standard-cell power, from the bench's idle and workload runs on the netlist.

Usage: power_ratio.py BUILD_DIR [NETLIST.v]
"""
import os
import re
import shutil
import subprocess
import sys

import speed_grade

FLOW_DIR = os.environ.get("FLOW_DIR", "build/flow")
LAYOUT_DIR = os.environ.get("LAYOUT_DIR", FLOW_DIR)
KIT = os.environ.get("KIT", os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A/libs.ref"))
CELL_LIBERTY = os.path.join(KIT, "sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib")
SRAM_LEF = os.environ.get("SRAM_LEF", os.path.join(FLOW_DIR, "lib/sky130_sram_2kbyte_1rw1r_32x512_8.lef"))
GATE_MODEL = "tb/models/sky130_fd_sc_hd__sdlclkp_4.v"
HARNESS = "tests/power/activity_main.cpp"
SCOPE = "TOP/dscd_tb/dut"
LIMIT_PCT = 15.0
LEAST_ANNOTATED = 0.95
BUILD_JOBS = os.environ.get("SIM_THREADS", "3")
SPEF_FILES = ["final.spef", "final_nom.spef", "final_slow.spef"]
RUNS = {"workload": ("workload_start_ns", "workload_end_ns"), "idle": ("idle_start_ns", "idle_end_ns")}
SAIF_NET = re.compile(r"^(\s*)\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ 0\) \(TX 0\) \(TB 0\) \(TC (\d+)\)\)$")
POWER_ROW = re.compile(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\S+%$")


class CheckError(Exception):
    pass


def run(command, log, **options):
    with open(log, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, **options).returncode
    return status, open(log).read()


def layout():
    """Netlist, DEF, parasitics and the name of the stage"""
    final_netlist = os.path.join(LAYOUT_DIR, "final.v")
    final_def = os.path.join(LAYOUT_DIR, "final.def")
    if os.path.isfile(final_netlist) and os.path.isfile(final_def):
        # Nominal extraction where the flow writes one, else the slow corner's
        spefs = [os.path.join(LAYOUT_DIR, name) for name in SPEF_FILES]
        spef = next((path for path in spefs if os.path.isfile(path)), "")
        return final_netlist, final_def, spef, "routed"
    return os.path.join(LAYOUT_DIR, "place.v"), os.path.join(LAYOUT_DIR, "place.def"), "", "placed"


def update(path, text):
    """Writes only a change, so that the simulation build keeps what it has compiled"""
    if os.path.isfile(path) and open(path).read() == text:
        return
    with open(path, "w") as handle:
        handle.write(text)


def cell_models(netlist, build):
    """Functional models of the cells that the netlist uses, from the kit's Liberty"""
    every = os.path.join(build, "liberty_cells.v")
    status, text = run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {CELL_LIBERTY}; write_verilog -noattr {every}"],
                       os.path.join(build, "liberty_cells.log"))
    if status != 0:
        raise CheckError(f"the cell models could not be written from {CELL_LIBERTY}")
    models = {match.group(1): match.group(0)
              for match in re.finditer(r"^module (\w+)\(.*?^endmodule\n", open(every).read(), re.M | re.S)}
    used = {}
    for master, connections in re.findall(r"^\s*(sky130_fd_sc_hd__\w+)\s+\S+\s*\((.*?)\);", open(netlist).read(), re.M | re.S):
        used[master] = used.get(master, False) or bool(connections.strip())
    text = ["`timescale 1ns/1ps\n"]
    for master, connected in sorted(used.items()):
        if master in models:
            text.append(models[master])
        elif master == "sky130_fd_sc_hd__sdlclkp_4":
            continue
        elif not connected:
            # Taps, fill and decap cells have no signal pins
            text.append(f"module {master}();\nendmodule\n")
        else:
            raise CheckError(f"no functional model of {master}")
    path = os.path.join(build, "cells.v")
    update(path, "".join(text))
    return path


def build_simulation(netlist, cells, build, grade):
    bench = grade.design["bench"]
    includes = [f"-I{folder}" for folder in bench.get("inc", [])]
    command = ["verilator", "--cc", "--exe", "--build", "-j", BUILD_JOBS, "--timing",
               "--timescale", bench.get("timescale", "1ns/1ps"),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
               "--trace-saif", "--trace-underscore", "--output-split-cfuncs", "1000", "--output-groups", "8",
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               "--top-module", bench["top"], "-Mdir", os.path.join(build, "obj"), "-o", "activity",
               *includes, cells, GATE_MODEL, netlist, *bench["files"], HARNESS]
    status, text = run(command, os.path.join(build, "build.log"))
    if status != 0:
        raise CheckError(f"the netlist simulation did not build (see {build}/build.log)")
    return os.path.join(build, "obj", "activity")


def simulate(binary, test, build, names, grade, windows=None):
    """Runs of one test side by side, plain or each with its activity window,
    with clk_core at the grade's period"""
    plusargs = next((entry.split() for entry in grade.design["bench"]["plusargs"] if f"+test={test}" in entry.split()), None)
    if plusargs is None:
        raise CheckError(f"the bench has no run +test={test}")
    processes = []
    for index, name in enumerate(names):
        command = [binary, "+verilator+seed+1", *plusargs, f"+period_ns={grade.period_ns}"]
        if windows:
            open_ns, close_ns = windows[index]
            command += [f"+saif_file={build}/{name}.saif", f"+saif_open_ns={open_ns}", f"+saif_close_ns={close_ns}"]
        log = open(os.path.join(build, f"{name}.log"), "w")
        processes.append((name, log, subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT)))
    texts = []
    for name, log, process in processes:
        status = process.wait()
        log.close()
        text = open(os.path.join(build, f"{name}.log")).read()
        if status != 0 or "ACTIVITY FAIL" in text:
            raise CheckError(f"the netlist run {name} failed (see {build}/{name}.log)")
        texts.append(text)
    return texts


def window_activity(start, end, output):
    """Counts of the window run less those of the run that closes as it opens, line by line"""
    duration = None
    with open(start) as first, open(end) as second, open(output, "w") as handle:
        for number, (before, after) in enumerate(zip(first, second), 1):
            match_after = SAIF_NET.match(after)
            if match_after:
                match_before = SAIF_NET.match(before)
                if not match_before or match_before.group(2) != match_after.group(2):
                    raise CheckError(f"{start} and {end} differ at line {number}")
                high = int(match_after.group(4)) - int(match_before.group(4))
                toggles = int(match_after.group(5)) - int(match_before.group(5))
                handle.write(f"{match_after.group(1)}({match_after.group(2)} (T0 {duration - high}) (T1 {high}) "
                             f"(TZ 0) (TX 0) (TB 0) (TC {toggles}))\n")
            elif after.startswith("(DURATION"):
                duration = int(after.split()[1].rstrip(")")) - int(before.split()[1].rstrip(")"))
                handle.write(f"(DURATION {duration})\n")
            elif before != after:
                raise CheckError(f"{start} and {end} differ at line {number}")
            else:
                handle.write(after)
    if duration is None or duration <= 0:
        raise CheckError(f"no window between {start} and {end}")
    return duration


def power(definition, spef, stage, saif, build, name, grade):
    environment = dict(os.environ, KIT=KIT, SRAM_LEF=SRAM_LEF, POWER_DEF=definition, POWER_SPEF=spef,
                       POWER_SAIF=saif, POWER_SCOPE=SCOPE, POWER_STAGE=stage)
    log = os.path.join(build, f"{name}_power.log")
    status, text = run(["openroad", "-no_splash", "-exit", "scripts/power_ratio.tcl"], log, env=environment)
    try:
        grade.check_session(text, log)
    except speed_grade.GradeError as error:
        raise CheckError(str(error))
    groups = {}
    for line in text.splitlines():
        match = POWER_ROW.match(line.strip())
        if match:
            groups[match.group(1)] = [float(value) * 1000.0 for value in match.groups()[1:]]
    annotated = re.search(r"^saif\s+(\d+)$", text, re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)$", text, re.M)
    if status != 0 or set(groups) != {"Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"} \
            or not annotated or not unannotated:
        raise CheckError(f"the power report of {name} could not be read (see {build}/{name}_power.log)")
    share = int(annotated.group(1)) / (int(annotated.group(1)) + int(unannotated.group(1)))
    return groups, share


def main():
    if len(sys.argv) not in (2, 3):
        print(__doc__)
        return 2
    build = sys.argv[1]
    try:
        grade = speed_grade.current()
    except speed_grade.GradeError as error:
        print(f"POWER FAIL: {error}")
        return 1
    os.makedirs(build, exist_ok=True)
    # A netlist given here is simulated in place of the layout's own, whose
    # DEF and parasitics stay, so it must keep every instance name
    netlist, definition, spef, stage = layout()
    if len(sys.argv) == 3:
        netlist = sys.argv[2]
    missing = [path for path in [netlist, definition, SRAM_LEF, CELL_LIBERTY, GATE_MODEL, HARNESS]
               if not os.path.isfile(path)]
    if missing:
        print(f"POWER FAIL: missing {' '.join(missing)}")
        return 1
    parasitics = f"parasitics from {spef}" if spef else "wires estimated from placement"
    print(f"layout: {stage} ({netlist}, {definition}), {parasitics}")
    print(f"{grade.label}: clk_core {grade.period_ns} ns from {grade.design_file}")

    # Copies, so that a stage rerun in the flow cannot change them under the check
    netlist_copy = os.path.join(build, "netlist.v")
    definition_copy = os.path.join(build, "layout.def")
    update(netlist_copy, open(netlist).read())
    shutil.copyfile(definition, definition_copy)

    try:
        binary = build_simulation(netlist_copy, cell_models(netlist_copy, build), build, grade)
        # Each window is the one that the bench prints for its run, and the
        # netlist is simulated so that gated clocks really stop
        results = {}
        for test, (start_figure, end_figure) in RUNS.items():
            text, = simulate(binary, test, build, [test], grade)
            figures = dict(re.findall(r"^FIGURE (\w+) (\S+)$", text, re.M))
            if "BENCH PASS" not in text or start_figure not in figures or end_figure not in figures:
                raise CheckError(f"the {test} run on the netlist did not pass or printed no window (see {build}/{test}.log)")
            start_ns, end_ns = float(figures[start_figure]), float(figures[end_figure])
            simulate(binary, test, build, [f"{test}_open", f"{test}_window"], grade, [(start_ns, start_ns), (start_ns, end_ns)])
            window = os.path.join(build, f"{test}_activity.saif")
            duration = window_activity(f"{build}/{test}_open.saif", f"{build}/{test}_window.saif", window)
            groups, share = power(definition_copy, spef, stage, window, build, test, grade)
            if share < LEAST_ANNOTATED:
                raise CheckError(f"the {test} activity covers {100 * share:.1f}% of the pins, under {100 * LEAST_ANNOTATED:.0f}%")
            cells = groups["Total"][3] - groups["Macro"][3]
            results[test] = cells
            print(f"{test} at the {grade.label}: window {start_ns:.1f} to {end_ns:.1f} ns ({duration / 1000.0:.1f} ns traced), "
                  f"{100 * share:.1f}% of pins annotated")
            for group in ("Sequential", "Combinational", "Clock", "Macro"):
                internal, switching, leakage, total = groups[group]
                print(f"  {group:14s} {total:9.3f} mW (internal {internal:.3f}, switching {switching:.3f}, leakage {leakage:.4f})")
            print(f"  standard cells {cells:9.3f} mW")
    except CheckError as error:
        print(f"POWER FAIL: {error}")
        return 1

    ratio = 100.0 * results["idle"] / results["workload"]
    note = "estimate: typical corner, SRAM loads from its typical-only view"
    if not spef:
        note += ", wires estimated from placement"
    elif "slow" in os.path.basename(spef):
        note += ", wires extracted at the slow corner"
    print(f"FIGURE workload_cell_power_mw {results['workload']:.3f} ({grade.label})")
    print(f"FIGURE idle_cell_power_mw {results['idle']:.3f} ({grade.label})")
    print(f"FIGURE idle_power_ratio_pct {ratio:.1f} ({grade.label})")
    print(f"({note}; {stage} layout)")
    row = f"idle_power_ratio_pct  {ratio:.1f}% against {LIMIT_PCT:.0f}% at the {grade.label} ({stage} layout, {note})"
    with open(os.path.join(build, "pending.txt"), "w") as handle:
        handle.write(row + "\n" if ratio > LIMIT_PCT else "")
    if ratio > LIMIT_PCT:
        print(f"POWER FAIL: {row}")
        return 1
    print(f"POWER PASS: idle {ratio:.1f}% of full load at the {grade.label}, limit {LIMIT_PCT:.0f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
