"""The speed grade that make hands the project's own checks."""
import json
import os
import re
from dataclasses import dataclass

CLOCK = "clk_core"
# A session's log line with the period that its constraints gave clk_core
PERIOD_LINE = re.compile(r"^clk_core period (\S+)$", re.M)


class GradeError(Exception):
    pass


@dataclass
class Grade:
    name: str
    design_file: str
    design: dict
    period_ns: float

    @property
    def label(self):
        return f"{self.name} MHz grade"

    def check_session(self, text, source):
        """The period that a timing session's constraints gave clk_core must
        be the grade's own."""
        found = PERIOD_LINE.findall(text)
        if not found:
            raise GradeError(f"{source} states no clk_core period")
        if any(abs(float(value) - self.period_ns) > 0.0005 for value in found):
            raise GradeError(f"{source} timed clk_core at {found[0]} ns, the {self.label} is {self.period_ns} ns")


def current():
    """The grade from SPEED_GRADE and DESIGN_FILE, which must agree"""
    name = os.environ.get("SPEED_GRADE", "")
    design_file = os.environ.get("DESIGN_FILE", "")
    if not name or not design_file:
        raise GradeError("SPEED_GRADE and DESIGN_FILE must both be set, as make sets them")
    try:
        with open(design_file) as handle:
            design = json.load(handle)
        period = next(clock["period_ns"] for clock in design["clocks"] if clock["port"] == CLOCK)
        frequency = float(name)
    except (OSError, ValueError, KeyError, StopIteration) as error:
        raise GradeError(f"no {CLOCK} period for SPEED_GRADE {name} in {design_file}: {error}")
    if abs(1000.0 / frequency - period) > 0.0005:
        raise GradeError(f"{design_file} gives {CLOCK} {period} ns, not the period of SPEED_GRADE {name}")
    return Grade(name, design_file, design, period)
