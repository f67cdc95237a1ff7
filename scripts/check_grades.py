#!/usr/bin/env python3
"""clk_core's period at each speed grade, the same in every file that states it.

Usage: check_grades.py GRADE:CONFIG:DESIGN_FILE ...
"""
import json
import re
import sys
import tomllib

GRADE_SDC = "constraints/grade.sdc"
CLOCK = "clk_core"
failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def sdc_grades():
    """clk_core's period and setup uncertainty of each grade in the constraints"""
    text = open(GRADE_SDC).read()
    table = re.search(r"set core_grades \{(.*?)\n\}", text, re.S)
    if not table:
        raise ValueError(f"{GRADE_SDC}: no core_grades table")
    grades = {}
    for line in table.group(1).strip().splitlines():
        match = re.fullmatch(r"\s*([\d.]+)\s+\{([\d.]+) ([\d.]+)\}\s*", line)
        if not match:
            raise ValueError(f"{GRADE_SDC}: unread line: {line.strip()}")
        grades[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    return grades


def read_config(path, seen=()):
    """A sign-off configuration with its included files, lists joined"""
    if path in seen:
        raise ValueError(f"{path} includes itself")
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    includes = config.pop("include", [])
    merged = {}
    for include in [includes] if isinstance(includes, str) else includes:
        join(merged, read_config(include, seen + (path,)))
    return join(merged, config)


def join(into, part):
    for key, value in part.items():
        if isinstance(value, list):
            into[key] = into.get(key, []) + value
        elif isinstance(value, dict):
            into[key] = join(into.get(key, {}), value)
        else:
            into[key] = value
    return into


def design_clock(design, path):
    found = [clock for clock in design.get("clocks", []) if clock.get("port") == CLOCK]
    if len(found) != 1:
        raise ValueError(f"{path}: {len(found)} entries for {CLOCK}")
    return found[0]


def limit_clock(config, path):
    for clock in config.get("timing", {}).get("clock", []):
        if clock.get("name") == CLOCK:
            return clock
    raise ValueError(f"{path}: no limit for {CLOCK}")


def check_grade(grade, config_path, design_path, periods):
    config = read_config(config_path)
    design = json.load(open(design_path))
    label = f"{grade} MHz grade"
    if grade not in periods:
        fail(f"{label}: {GRADE_SDC} has no such grade")
        return None
    sdc_period, sdc_uncertainty = periods[grade]
    if abs(1000.0 / float(grade) - sdc_period) > 0.0005:
        fail(f"{label}: {GRADE_SDC} gives {sdc_period} ns, not 1000 / {grade}")

    if config.get("design") != design_path:
        fail(f"{label}: {config_path} names {config.get('design')}, not {design_path}")
    modes = config.get("mode", [])
    if not modes:
        fail(f"{label}: {config_path} has no modes")
    for mode in modes:
        value = mode.get("vars", {}).get("SPEED_GRADE")
        if value != grade:
            fail(f"{label}: mode {mode.get('name')} of {config_path} sets SPEED_GRADE {value}")

    clock = design_clock(design, design_path)
    limit = limit_clock(config, config_path)
    figures = {"design file period": clock.get("period_ns"), "design file target": clock.get("target_ns"),
               "limit period": limit.get("period_ns"), "constraints period": sdc_period}
    for name, value in figures.items():
        if value != sdc_period:
            fail(f"{label}: {name} of {CLOCK} is {value} ns, the constraints' {sdc_period} ns")
    setup = limit.get("uncertainty_ns", [None, None])[1]
    if setup != sdc_uncertainty:
        fail(f"{label}: setup uncertainty {setup} ns in the limits, {sdc_uncertainty} ns in the constraints")
    print(f"{label}: {config_path}, {design_path}, {CLOCK} {sdc_period} ns, setup uncertainty {sdc_uncertainty} ns")
    return design


def without_period(design, path):
    """The design file with clk_core's period and target taken out"""
    copy = json.loads(json.dumps(design))
    clock = design_clock(copy, path)
    clock.pop("period_ns", None)
    clock.pop("target_ns", None)
    return copy


def differences(first, second, where=""):
    if isinstance(first, dict) and isinstance(second, dict):
        found = []
        for key in sorted(set(first) | set(second)):
            if key not in first or key not in second:
                found.append(f"{where}/{key}")
            else:
                found += differences(first[key], second[key], f"{where}/{key}")
        return found
    if isinstance(first, list) and isinstance(second, list) and len(first) == len(second):
        return [item for index, (a, b) in enumerate(zip(first, second)) for item in differences(a, b, f"{where}[{index}]")]
    return [] if first == second else [where or "/"]


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    try:
        periods = sdc_grades()
        grades = []
        for argument in sys.argv[1:]:
            grade, config_path, design_path = argument.split(":")
            design = check_grade(grade, config_path, design_path, periods)
            if design is not None:
                grades.append((grade, design_path, design))
        if len({design_path for _, design_path, _ in grades}) != len(grades):
            fail("two grades share one design file")
        reference_grade, reference_path, reference = grades[0]
        for grade, design_path, design in grades[1:]:
            for place in differences(without_period(reference, reference_path), without_period(design, design_path)):
                fail(f"{design_path} ({grade} MHz) differs from {reference_path} ({reference_grade} MHz) at {place}")
    except (OSError, ValueError, KeyError, TypeError, tomllib.TOMLDecodeError, json.JSONDecodeError) as error:
        print(f"GRADES FAIL: {error}")
        return 1
    if failures:
        print(f"GRADES FAIL: {len(failures)} faults")
        return 1
    print(f"GRADES PASS: {len(grades)} grades, design files equal but for {CLOCK}'s period")
    return 0


if __name__ == "__main__":
    sys.exit(main())
