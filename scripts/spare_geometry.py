"""Legal area, pitch and distance bars of the spare groups, from a floorplan DEF.

The flow's spare step and the floorplan check both read these, so the plan
and its check cannot drift apart.
"""
import math
import re

ROW_HEIGHT = 2.72
SAMPLE_STEP = 10.0
MIN_SEGMENT = 20.0


class Floorplan:
    def __init__(self, path, edge_channel):
        text = open(path).read()
        units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
        self.rows = []
        for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M):
            x, y, count, step = (int(value) for value in match.groups())
            self.rows.append((x / units, y / units, (x + count * step) / units))
        if not self.rows:
            raise ValueError(f"{path}: no rows")
        self.core = (min(row[0] for row in self.rows), min(row[1] for row in self.rows),
                     max(row[2] for row in self.rows), max(row[1] for row in self.rows) + ROW_HEIGHT)
        self.macros = []
        lef_size = {}
        for match in re.finditer(r"^\s*- (\S+) (\S+) \+ (?:FIXED|FIRM|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text, re.M):
            name, master, x, y, orient = match.groups()
            if "sram" in master:
                self.macros.append((name, master, int(x) / units, int(y) / units, orient))
        region = re.search(r"^\s*- clock_gates \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
        if not region:
            raise ValueError(f"{path}: no clock_gates region")
        self.gate_box = tuple(int(value) / units for value in region.groups())
        self.edge_channel = edge_channel
        self.macro_size = None
        self.lef_size = lef_size

    def set_macro_size(self, width, height):
        self.macro_size = (width, height)
        self.zones = [self.zone(x, y) for _, _, x, y, _ in self.macros]
        self.zones += self.bridges(self.zones)

    def bridges(self, zones):
        """The strips between two facing zones that are narrower than two
        edge channels, which belong to the channel between their macros.
        They follow the macros' own zones in the list."""
        found = []
        for index, first in enumerate(zones):
            for second in zones[index + 1:]:
                low_x, high_x = max(first[0], second[0]), min(first[2], second[2])
                low_y, high_y = max(first[1], second[1]), min(first[3], second[3])
                if high_x > low_x and 0 < low_y - high_y < 2 * self.edge_channel:
                    found.append((low_x, high_y, high_x, low_y))
                elif high_y > low_y and 0 < low_x - high_x < 2 * self.edge_channel:
                    found.append((high_x, low_y, low_x, high_y))
        return found

    def zone(self, x, y):
        """A macro grown by the edge channel, and out to the core's edge
        where less than two channels would be left"""
        width, height = self.macro_size
        grow = self.edge_channel
        left, bottom, right, top = x - grow, y - grow, x + width + grow, y + height + grow
        core_left, core_bottom, core_right, core_top = self.core
        if left - core_left < 2 * grow:
            left = core_left
        if bottom - core_bottom < 2 * grow:
            bottom = core_bottom
        if core_right - right < 2 * grow:
            right = core_right
        if core_top - top < 2 * grow:
            top = core_top
        return (left, bottom, right, top)

    def in_zone(self, x, y):
        return any(left <= x <= right and bottom <= y <= top for left, bottom, right, top in self.zones)

    def legal_segments(self):
        """Row pieces outside every macro zone and the gate region, as
        (x0, x1, y of the row's middle)"""
        pieces = []
        for x0, y, x1 in self.rows:
            middle = y + ROW_HEIGHT / 2
            spans = [(x0, x1)]
            cuts = [(left, right) for left, bottom, right, top in self.zones if bottom <= middle <= top]
            gate_left, gate_bottom, gate_right, gate_top = self.gate_box
            if gate_bottom <= middle <= gate_top:
                cuts.append((gate_left, gate_right))
            for cut_left, cut_right in cuts:
                kept = []
                for start, end in spans:
                    if cut_right <= start or cut_left >= end:
                        kept.append((start, end))
                        continue
                    if cut_left > start:
                        kept.append((start, cut_left))
                    if cut_right < end:
                        kept.append((cut_right, end))
                spans = kept
            pieces.extend((start, end, middle) for start, end in spans if end - start >= MIN_SEGMENT)
        return pieces

    def legal_area(self):
        return sum((end - start) * ROW_HEIGHT for start, end, _ in self.legal_segments())

    def samples(self):
        points = []
        for start, end, middle in self.legal_segments():
            x = start + SAMPLE_STEP / 2
            while x < end:
                points.append((x, middle))
                x += SAMPLE_STEP
        return points

    def edge_stores(self):
        """Macros whose zone reaches the north or south edge of the core, each
        with the y of its zone's face toward the middle band"""
        stores = []
        for (name, _, x, y, _), zone in zip(self.macros, self.zones):
            left, bottom, right, top = zone
            if bottom == self.core[1] and top < self.core[3]:
                stores.append((name, x, top))
            elif top == self.core[3] and bottom > self.core[1]:
                stores.append((name, x, bottom))
        return stores


def pitch(area, groups):
    return math.sqrt(area / groups)


def open_bar(spacing):
    """Farthest point of a pitch square from its corner group, plus a quarter
    pitch for groups moved off the square lattice by the outline and macros"""
    return spacing / math.sqrt(2) + spacing / 4


def channel_bar(floorplan, group_width):
    """A cell in an edge channel reaches the nearest group past its macro:
    the zone's depth from the core edge, and across, a quarter of the macro's
    width plus the edge channel and half a group"""
    width, _ = floorplan.macro_size
    depth = max(top - bottom for left, bottom, right, top in floorplan.zones
                if bottom == floorplan.core[1] or top == floorplan.core[3])
    return math.hypot(depth, width / 4 + floorplan.edge_channel + group_width / 2)


def read_macro_size(lef_path):
    match = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", open(lef_path).read())
    return float(match.group(1)), float(match.group(2))
