#!/usr/bin/env python3
"""Four-state simulation of the RTL from power-on: no control output may be unknown after reset.

Usage: check_xprop.py BUILD_DIR [REPLACEMENT.sv ...]
"""
import os
import re
import subprocess
import sys

import speed_grade

HARNESS = "tests/xprop/xprop_tb.sv"
MODELS = ["tb/models/sky130_fd_sc_hd__sdlclkp_4.v", "tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]


def main():
    if len(sys.argv) < 2:
        print(__doc__)
        return 2
    build = sys.argv[1]
    try:
        grade = speed_grade.current()
    except speed_grade.GradeError as error:
        print(f"XPROP FAIL: {error}")
        return 1
    replacements = {os.path.basename(path): path for path in sys.argv[2:]}
    os.makedirs(build, exist_ok=True)

    # A replacement takes the place of the design file of its name, which is
    # how a broken copy is tried
    files = grade.design["files"]
    for name, path in replacements.items():
        if name not in [os.path.basename(file) for file in files]:
            print(f"XPROP FAIL: {path} replaces no design file")
            return 1
    files = [replacements.get(os.path.basename(file), file) for file in files]
    missing = [file for file in files + MODELS + [HARNESS] if not os.path.isfile(file)]
    if missing:
        print(f"XPROP FAIL: missing {' '.join(missing)}")
        return 1
    file_list = os.path.join(build, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(MODELS + files + [HARNESS]) + "\n")

    log = os.path.join(build, "sim.log")
    status = subprocess.run(["tools/four_state_sim.sh", "rtl", file_list, "xprop_tb", log,
                             f"+core_ns={grade.period_ns}"]).returncode
    text = open(log).read() if os.path.isfile(log) else ""
    for line in text.splitlines():
        if line.startswith(("FIGURE", "ERROR", "clk_core period")) or "unknown" in line:
            print(f"{line} ({grade.label})" if line.startswith("FIGURE") else line)

    # The harness must have run to its verdict, with the grade's clk_core
    try:
        grade.check_session(text, log)
    except speed_grade.GradeError as error:
        print(f"XPROP FAIL: {error}")
        return 1
    figures = dict(re.findall(r"^FIGURE (\w+) (\d+)$", text, re.M))
    if "xprop_checks" not in figures or int(figures["xprop_checks"]) == 0:
        print(f"XPROP FAIL: the harness reached no verdict (see {log})")
        return 1
    if status != 0 or "XPROP PASS" not in text:
        print(f"XPROP FAIL: {figures.get('xprop_unknown', '?')} unknown control outputs at the {grade.label}, "
              f"simulator status {status} (see {log})")
        return 1
    print(f"XPROP PASS: {figures['xprop_checks']} checks, no control output unknown after reset, {grade.label}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
