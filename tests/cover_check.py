#!/usr/bin/env python3
"""Cover points of the read-to-clear registers in one bench run.

Usage: cover_check.py DESIGN_FILE RUN BUILD_DIR [POINTS_FILE]

RUN names the run by its test (malformed). The simulator command comes from
the environment (COVER_SIM). The check fails unless the run passes and every
cover point is hit at least once. POINTS_FILE names the points, one a line
(# starts a comment); without it they are the register file's, a read-to-clear
meeting a drop and a line-tag error in its own cycle.
"""
import json
import os
import subprocess
import sys

CLOCK_GATE_MODEL = "sky130_fd_sc_hd__sdlclkp_4.v"
COVER_POINTS = ["clear_drop_same_cycle", "clear_tag_same_cycle"]


def fail(message):
    print(f"COVER FAIL: {message}")
    return 1


def main():
    if len(sys.argv) not in (4, 5):
        print(__doc__)
        return 2
    design_path, run, build = sys.argv[1:4]
    points = COVER_POINTS
    if len(sys.argv) == 5:
        if not os.path.isfile(sys.argv[4]):
            return fail(f"no cover point list {sys.argv[4]}")
        lines = [line.split("#", 1)[0].strip() for line in open(sys.argv[4])]
        points = [line for line in lines if line]
        if not points or any(len(line.split()) != 1 for line in points):
            return fail(f"{sys.argv[4]} does not list one cover point a line")
    simulator = os.environ.get("COVER_SIM")
    if not simulator:
        return fail("COVER_SIM is not set")
    design = json.load(open(design_path))
    bench = design["bench"]

    # The run as sign-off gives it, with the first clock's period last
    runs = [entry for entry in bench["plusargs"] if f"+test={run}" in entry.split()]
    if len(runs) != 1:
        return fail(f"{design_path} has {len(runs)} runs of test {run}")
    plusargs = runs[0].split() + [f"+period_ns={design['clocks'][0]['period_ns']}"]

    # Sign-off brings the clock gate's kit cell itself. Here its model is
    # taken from beside the bench's memory model.
    folders = {os.path.dirname(path) for path in bench["files"] if os.path.basename(os.path.dirname(path)) == "models"}
    if len(folders) != 1:
        return fail(f"{design_path}: the bench has {len(folders)} model folders")
    files = [os.path.join(folders.pop(), CLOCK_GATE_MODEL)] + bench["files"] + design["files"]
    missing = [path for path in files if not os.path.isfile(path)]
    if missing:
        return fail(f"missing {' '.join(missing)}")
    os.makedirs(build, exist_ok=True)
    file_list = os.path.join(build, "files.f")
    with open(file_list, "w") as handle:
        handle.write("".join(f"+incdir+{folder}\n" for folder in bench["inc"]))
        handle.write("\n".join(files) + "\n")

    log = os.path.join(build, "run.log")
    result = subprocess.run([simulator, build, file_list, bench["top"], bench.get("timescale", "1ns/1ps"), log]
                            + plusargs, capture_output=True, text=True)
    sys.stderr.write(result.stderr)
    hits = {}
    for line in result.stdout.splitlines():
        words = line.split()
        if len(words) != 3 or words[0] != "cover" or not words[2].isdigit():
            return fail(f"unread line from the simulator: {line}")
        hits[words[1].rsplit(".", 1)[-1]] = int(words[2])

    print(f"run {' '.join(plusargs)}: log {log}")
    if hits:
        for name in points:
            print(f"cover {name}: {hits[name] if name in hits else 'not in the design'}")
    else:
        print("no cover point reported")
    text = open(log).read() if os.path.isfile(log) else ""
    last = text.strip().splitlines()[-1] if text.strip() else ""
    passed = "BENCH PASS" in text and "BENCH FAIL" not in text
    if result.returncode != 0 or not passed:
        for line in text.splitlines():
            if "ERROR" in line or "Assertion failed" in line or "%Error" in line:
                print(line)
        return fail(f"the run did not pass (status {result.returncode}, last line: {last})")
    missing = [name for name in points if name not in hits]
    if missing:
        return fail(f"no cover point {', '.join(missing)} in the design")
    never = [name for name in points if hits[name] < 1]
    if never:
        return fail(f"{', '.join(never)} never hit")
    print("COVER PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
