#!/usr/bin/env python3
"""Holds a placed or routed layout and the flow's settings to the floorplan and scan targets.

Usage: check_floorplan.py [--routed] [--used-spares LIST] LAYOUT.def FLOORPLAN.def
With --routed the layout must hold routed wires, whose layers are checked too.
With --used-spares the spare cells in LIST are held to their listed nets
instead of their ties (a change's list of used spare cells).
A rule that misses with a row check_floorplan:OUTLINE:RULE in signoff/pending
prints OPEN and leaves the exit code 0; a listed rule that holds fails, since
its row must go.
Reads flow/config.mk (and over it flow/compact.mk at OUTLINE=compact, whose
plan has rules of its own), constraints/common.sdc and the cell and memory LEFs,
and beside the layout the spare lists that the flow writes (STAGE_dont_touch.txt,
spare_plan.txt, and spare_flops.txt once the clock tree is built). The plan and
the flop list are read beside the floorplan where the layout has none.
"""
import os
import re
import sys
from collections import defaultdict

import check_spares
import speed_grade

MACRO = "sky130_sram_2kbyte_1rw1r_32x512_8"
DEF_ORIENT = {"N": "R0", "S": "R180", "W": "R90", "E": "R270",
              "FN": "MY", "FS": "MX", "FW": "MX90", "FE": "MY90"}
PLANNED_ORIENT = {"line_store_0": "MX", "line_store_1": "R0",
                  "rate_buffer_0": "R0", "rate_buffer_1": "MX", "window_buffer": "R0"}
# The compact outline mirrors decoder 1's band store east to west
COMPACT_ORIENT = dict(PLANNED_ORIENT, **{"line_store_1 cg": "MY"})
OUTLINE = os.environ.get("OUTLINE", "standard")
SCAN_TWIN = re.compile(r"sky130_fd_sc_hd__s(e)?df\w+_\d+$")
METALS = ["li1", "met1", "met2", "met3", "met4", "met5"]
TECH_LEF = "sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef"
SITE_WIDTH = 0.46
ROW_HEIGHT = 2.72
PENDING = "signoff/pending"
failures = []
listed = []
PENDING_ROWS = {}


def pending_rows():
    """The rows of signoff/pending that list a rule of this check at this
    outline, as a dict of rule to reason"""
    rows = {}
    prefix = f"check_floorplan:{OUTLINE}:"
    for line in open(PENDING):
        if line.startswith(prefix):
            key, _, reason = line.partition(" ")
            if not reason.strip():
                sys.exit(f"check_floorplan: {PENDING} row {key} gives no reason")
            rows[key[len(prefix):]] = reason.strip()
    return rows


def fail(message, rule=None):
    """A missed rule; with RULE it may stand as a listed miss"""
    if rule is not None and rule in PENDING_ROWS:
        listed.append(rule)
        print(f"OPEN {message} (listed in {PENDING} as check_floorplan:{OUTLINE}:{rule})")
        return
    failures.append(message)
    print(f"FAIL {message}")


def settings(outline=None):
    """The flow's settings of an outline: flow/config.mk, and over it the
    compact outline's flow/compact.mk"""
    outline = outline or OUTLINE
    values = {}
    for path in ["flow/config.mk"] + (["flow/compact.mk"] if outline == "compact" else []):
        for line in open(path):
            match = re.match(r"export\s+(\w+)\s*=\s*(.*)", line)
            if match:
                values[match.group(1)] = match.group(2).strip()
    return values


def read_lef(path, cells):
    name = None
    pin = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            name = words[1]
            pin = None
            cells[name] = {"size": (0.0, 0.0), "outputs": set(), "inputs": set(), "class": ""}
        elif name and words[0] == "CLASS":
            cells[name]["class"] = " ".join(words[1:]).rstrip(" ;")
        elif name and words[0] == "SIZE":
            cells[name]["size"] = (float(words[1]), float(words[3]))
        elif name and words[0] == "PIN":
            pin = words[1]
        elif name and pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
            cells[name]["outputs"].add(pin)
        elif name and pin and words[0] == "DIRECTION" and words[1] == "INPUT":
            cells[name]["inputs"].add(pin)
        elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
            name = None


def repeater(cell):
    """Output pin of a buffer or inverter (one input A, one output), else None.
    Repair, hold fixing, antenna repair and the clock tree use these."""
    if cell["inputs"] == {"A"} and len(cell["outputs"]) == 1:
        return next(iter(cell["outputs"]))
    return None


def read_vias(path, vias):
    """Metal layers of each via that the technology LEF defines"""
    name = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "VIA":
            name = words[1]
            vias[name] = set()
        elif name and words[0] == "LAYER" and words[1] in METALS:
            vias[name].add(words[1])
        elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
            name = None


def read_def(path):
    design = {"components": {}, "status": {}, "pins": {}, "rows": [], "blockages": [], "nets": {}, "vias": {},
              "wires": {}, "net_vias": {}, "grid": {}}
    section = None
    statement = ""
    for line in open(path):
        stripped = line.strip()
        if stripped.startswith("DIEAREA"):
            numbers = [int(n) for n in re.findall(r"-?\d+", stripped)]
            design["die"] = numbers
        elif stripped.startswith("UNITS DISTANCE MICRONS"):
            design["dbu"] = int(stripped.split()[3])
        elif stripped.startswith("ROW "):
            words = stripped.split()
            design["rows"].append((int(words[3]), int(words[4]), int(words[7]) * int(words[11])))
        elif re.match(r"(COMPONENTS|PINS|BLOCKAGES|NETS|SPECIALNETS|VIAS)\s+\d+", stripped):
            section = stripped.split()[0]
        elif stripped.startswith("END "):
            section = None
        elif section:
            statement += " " + stripped
            if stripped.endswith(";"):
                parse_statement(design, section, statement.strip())
                statement = ""
    return design


ROUTE_START = re.compile(r" \+ (?:ROUTED|FIXED|COVER|NOSHIELD) | NEW ")
ROUTE_END = re.compile(r" \+ (?:USE|SOURCE|WEIGHT|PROPERTY|NONDEFAULTRULE|ORIGINAL|PATTERN|ESTCAP|"
                       r"SHIELDNET|VOLTAGE|FIXEDBUMP|FREQUENCY|SUBNET|XTALK|VPIN)\b.*")


def route_elements(text):
    """Each wire element of a net: (layer, width, shape, wire found, vias)"""
    elements = []
    for part in ROUTE_START.split(text)[1:]:
        tokens = ROUTE_END.sub("", part).rstrip(" ;").split()
        layer = tokens[0]
        width = 0
        shape = None
        points = 0
        wire = False
        vias = []
        index = 1
        if index < len(tokens) and tokens[index].isdigit():
            width = int(tokens[index])
            index += 1
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                close = tokens.index(")", index)
                points += 1
                wire = wire or points > 1
                index = close + 1
            elif token == "RECT":
                wire = True
                index = tokens.index(")", index) + 1
            elif token == "VIRTUAL":
                index = tokens.index(")", index) + 1
            elif token == "+" and index + 2 <= len(tokens):
                if tokens[index + 1] == "SHAPE":
                    shape = tokens[index + 2]
                index += 3
            elif token in ("MASK", "TAPERRULE", "STYLE"):
                index += 2
            elif token == "TAPER":
                index += 1
            else:
                vias.append(token)
                points = 0
                index += 1
        elements.append((layer, width, shape, wire, vias))
    return elements


def parse_statement(design, section, text):
    if section == "COMPONENTS":
        match = re.match(r"- (\S+) (\S+)(.*);", text)
        placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", match.group(3))
        location = (int(placed.group(2)), int(placed.group(3)), placed.group(4)) if placed else None
        design["components"][match.group(1)] = (match.group(2), location)
        if placed:
            design["status"][match.group(1)] = placed.group(1)
    elif section == "PINS":
        name = re.match(r"- (\S+)", text).group(1)
        placed = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
        layer = re.search(r"\+ LAYER (\S+)", text)
        direction = re.search(r"\+ DIRECTION (\S+)", text)
        design["pins"][name] = ((int(placed.group(2)), int(placed.group(3))) if placed else None,
                                layer.group(1) if layer else None)
        design.setdefault("inputs", set())
        if direction and direction.group(1) == "INPUT":
            design["inputs"].add(name)
    elif section == "BLOCKAGES":
        box = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        if box and "PLACEMENT" in text:
            design["blockages"].append(tuple(int(n) for n in box.groups()))
    elif section == "VIAS":
        name = re.match(r"- (\S+)", text).group(1)
        layers = re.search(r"\+ LAYERS (\S+) \S+ (\S+)", text)
        design["vias"][name] = set(layers.groups()) if layers else set(re.findall(r"RECT (\S+)", text)) & set(METALS)
    elif section == "NETS":
        name = re.match(r"- (\S+)", text).group(1)
        # connections first, then the routed wires
        design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", text.split(" + ")[0])
        for layer, _, _, wire, vias in route_elements(text):
            if wire:
                design["wires"].setdefault(layer, [0, name])[0] += 1
            for via in vias:
                design["net_vias"].setdefault(via, [0, name])[0] += 1
    elif section == "SPECIALNETS":
        name = re.match(r"- (\S+)", text).group(1)
        for layer, width, shape, wire, _ in route_elements(text):
            if wire and width:
                design["grid"].setdefault((layer, shape), [0, name])[0] += 1


def role(name):
    match = re.search(r"g_decoder\\?\[(\d+)\\?\]\.u_slice_decoder\.u_line_store_(y|co|cg)\.", name)
    if match:
        return f"line_store_{match.group(1)}", match.group(2)
    match = re.search(r"g_decoder\\?\[(\d+)\\?\]\.u_rate_buffer\.", name)
    if match:
        return f"rate_buffer_{match.group(1)}", None
    if re.search(r"u_mosaic_writer\.u_window_buffer\.", name):
        return "window_buffer", None
    return None, None


def check_outline(floorplan, placed, cells, config, label):
    """The outline frozen at RTL freeze, and the netlist's utilization of its
    core. The outline is held and the utilization only reported, since a
    netlist mapped for another grade fills the frozen core as it needs."""
    dbu = floorplan["dbu"]
    row_height = round(ROW_HEIGHT * dbu)
    core_x0 = min(row[0] for row in floorplan["rows"])
    core_y0 = min(row[1] for row in floorplan["rows"])
    core_x1 = max(row[0] + row[2] for row in floorplan["rows"])
    core_y1 = max(row[1] for row in floorplan["rows"]) + row_height

    # The frozen core with the flow's margins, rounded to sites and rows
    core_width = round(float(config["FROZEN_CORE_WIDTH"]) * dbu)
    core_height = round(float(config["FROZEN_CORE_HEIGHT"]) * dbu)
    margin = float(config["CORE_MARGIN"])
    margin_x = round(margin / SITE_WIDTH) * round(SITE_WIDTH * dbu)
    margin_y = round(margin / ROW_HEIGHT) * row_height
    frozen_die = [0, 0, core_width + 2 * margin_x, core_height + 2 * margin_y]
    print(f"frozen outline: die {frozen_die[2] / dbu:.2f} x {frozen_die[3] / dbu:.2f} um, "
          f"core {core_width / dbu:.2f} x {core_height / dbu:.2f} um at ({margin_x / dbu:.2f}, {margin_y / dbu:.2f})")
    for name, design in (("floorplan", floorplan), ("layout", placed)):
        die = design["die"]
        if die != frozen_die:
            fail(f"the {name}'s die {(die[2] - die[0]) / dbu:.2f} x {(die[3] - die[1]) / dbu:.2f} um "
                 f"at ({die[0] / dbu:.2f}, {die[1] / dbu:.2f}) is not the frozen outline")
    if (core_x0, core_y0, core_x1 - core_x0, core_y1 - core_y0) != (margin_x, margin_y, core_width, core_height):
        fail(f"the rows span ({core_x0 / dbu:.2f}, {core_y0 / dbu:.2f}) to ({core_x1 / dbu:.2f}, {core_y1 / dbu:.2f}) um, "
             f"not the frozen core")
    die = floorplan["die"]
    aspect = (die[2] - die[0]) / (die[3] - die[1])
    print(f"outline {(die[2] - die[0]) / dbu:.2f} x {(die[3] - die[1]) / dbu:.2f} um, {aspect:.3f}:1")
    if abs(aspect - float(config["ASPECT"])) > 0.01:
        fail(f"outline aspect {aspect:.3f} is not {config['ASPECT']}:1")

    area = 0.0
    for master, _ in floorplan["components"].values():
        width, height = cells[master]["size"]
        area += width * height
    utilization = 100.0 * area / ((core_x1 - core_x0) * (core_y1 - core_y0) / dbu / dbu)
    if OUTLINE == "compact":
        check_compact_outline(config, cells)
        print(f"utilization at the floorplan {utilization:.2f}% of the compact core, against the compact "
              f"outline's {float(config['UTILIZATION']):.2f}% ({label})")
    else:
        print(f"utilization at the floorplan {utilization:.2f}% of the frozen core, against "
              f"{float(config['UTILIZATION']):.2f}% at the freeze ({label})")
    return (core_x0, core_y0, core_x1, core_y1)


def check_compact_outline(config, cells):
    """The compact core from the standard outline's frozen core by the
    specification's rule, U x core = C + M (1 - t) + t x core: the cells and
    macros that fixed the standard core at its utilization give the compact
    core at the compact utilization, shaped at the aspect ratio with the
    flow's margins and rounded to rows and sites"""
    standard = settings("standard")
    taps = SITE_WIDTH / (2.0 * float(config["TAP_DISTANCE"]))
    frozen = float(standard["FROZEN_CORE_WIDTH"]) * float(standard["FROZEN_CORE_HEIGHT"])
    content = frozen * (float(standard["UTILIZATION"]) / 100.0 - taps)
    macros = 9 * cells[MACRO]["size"][0] * cells[MACRO]["size"][1]
    area = content / (float(config["UTILIZATION"]) / 100.0 - taps)
    aspect = float(config["ASPECT"])
    margin = float(config["CORE_MARGIN"])
    margin_x = round(margin / SITE_WIDTH) * SITE_WIDTH
    margin_y = round(margin / ROW_HEIGHT) * ROW_HEIGHT
    excess = 2 * aspect * margin_y - 2 * margin_x
    height = (-excess + (excess * excess + 4 * aspect * area) ** 0.5) / (2 * aspect)
    height = round(height / ROW_HEIGHT) * ROW_HEIGHT
    width = round(area / height / SITE_WIDTH) * SITE_WIDTH
    print(f"compact outline: C {content - macros * (1 - taps):.0f} um2 from the frozen standard core, "
          f"core {area / 1e6:.3f} mm2 at {config['UTILIZATION']}%, {width:.2f} x {height:.2f} um, "
          f"die {(width + 2 * margin_x) * (height + 2 * margin_y):.0f} um2")
    if abs(width - float(config["FROZEN_CORE_WIDTH"])) > 0.001 or abs(height - float(config["FROZEN_CORE_HEIGHT"])) > 0.001:
        fail(f"the compact core {config['FROZEN_CORE_WIDTH']} x {config['FROZEN_CORE_HEIGHT']} um is not the "
             f"{width:.2f} x {height:.2f} um that the rule gives")


def check_macros(placed, cells, config, core):
    dbu = placed["dbu"]
    edge = float(config["MACRO_EDGE_CHANNEL"]) * dbu
    channel = float(config["MACRO_CHANNEL"]) * dbu
    min_row = float(config["MIN_ROW_WIDTH"]) * dbu
    boxes = []
    for name, (master, location) in placed["components"].items():
        if master != MACRO:
            continue
        kind, lane = role(name)
        if kind is None:
            fail(f"macro {name} has no planned place")
            continue
        if location is None:
            fail(f"macro {name} is not placed")
            continue
        x, y, orient = location
        width, height = (round(v * dbu) for v in cells[MACRO]["size"])
        if DEF_ORIENT[orient] in ("R90", "R270", "MX90", "MY90"):
            width, height = height, width
        box = (x, y, x + width, y + height)
        boxes.append((name, box))
        planned = PLANNED_ORIENT[kind]
        if OUTLINE == "compact":
            planned = COMPACT_ORIENT.get(f"{kind} {lane}", COMPACT_ORIENT[kind])
        if DEF_ORIENT[orient] != planned:
            fail(f"{name} is {DEF_ORIENT[orient]}, planned {planned}")
        if x % 5 or y % 5:
            fail(f"{name} is off the manufacturing grid")
        middle_y = (core[1] + core[3]) / 2
        if kind == "line_store_0" and box[1] < middle_y:
            fail(f"{name} is not in the north half")
        if kind == "line_store_1" and box[3] > middle_y:
            fail(f"{name} is not in the south half")
        if kind in ("rate_buffer_0", "rate_buffer_1") and box[0] > (core[0] + core[2]) / 2:
            fail(f"{name} is not at the west end")
        if kind == "window_buffer" and box[2] < (core[0] + core[2]) / 2:
            fail(f"{name} is not at the east end")
        for gap, side in ((box[0] - core[0], "west"), (core[2] - box[2], "east"),
                          (box[1] - core[1], "south"), (core[3] - box[3], "north")):
            if gap < edge:
                fail(f"{name} is {gap / dbu:.1f} um from the {side} core edge, under {edge / dbu:.0f}")
    south_gap = None
    for index, (name, box) in enumerate(boxes):
        for other_name, other in boxes[index + 1:]:
            x_gap = max(other[0] - box[2], box[0] - other[2])
            y_gap = max(other[1] - box[3], box[1] - other[3])
            if x_gap < 0 and y_gap < 0:
                fail(f"{name} overlaps {other_name}")
            elif max(x_gap, y_gap) < channel:
                fail(f"{name} and {other_name} are {max(x_gap, y_gap) / dbu:.1f} um apart, under {channel / dbu:.0f}")
            elif max(x_gap, y_gap) <= 2 * channel:
                gap_box = (max(box[0], other[0]) if y_gap >= 0 else min(box[2], other[2]),
                           max(box[1], other[1]) if x_gap >= 0 else min(box[3], other[3]))
                if not any(b[0] <= gap_box[0] <= b[2] and b[1] <= gap_box[1] <= b[3] for b in placed["blockages"]):
                    fail(f"no placement blockage in the channel between {name} and {other_name}")
    south = sorted(box for name, box in boxes if role(name)[0] == "line_store_1")
    middle_x = (core[0] + core[2]) / 2
    for left, right in zip(south, south[1:]):
        if left[2] < middle_x < right[0]:
            south_gap = right[0] - left[2]
    if south_gap is None:
        fail("the south row has no gap over the middle of the edge")
    else:
        print(f"south clock gap {south_gap / dbu:.1f} um")
    if OUTLINE == "compact":
        check_compact_places(placed, boxes, core, edge, channel)
    narrow = [row for row in placed["rows"] if row[2] < min_row]
    if narrow:
        fail(f"{len(narrow)} rows narrower than {min_row / dbu:.0f} um, the first at "
             f"({narrow[0][0] / dbu:.2f}, {narrow[0][1] / dbu:.2f})")
    print(f"{len(boxes)} macros checked")


def check_compact_places(placed, boxes, core, edge, channel):
    """The compact outline's macro places: decoder 0's stores in the north
    row, decoder 1's Y and Co stores along the south edge either side of the
    clock gap and its Cg store low in the band's east end, the rate buffers
    stacked at the band's west end and the window buffer above decoder 1's
    band store"""
    dbu = placed["dbu"]
    row = ROW_HEIGHT * dbu
    places = {role(name): (name, box) for name, box in boxes}
    planned = [("line_store_0", lane) for lane in ("y", "co", "cg")] + [("line_store_1", lane) for lane in ("y", "co", "cg")] + \
        [("rate_buffer_0", None), ("rate_buffer_1", None), ("window_buffer", None)]
    missing = [f"{kind} {lane or ''}".strip() for kind, lane in planned if (kind, lane) not in places]
    if missing:
        fail(f"the compact plan's macros {', '.join(missing)} are not placed")
        return
    box = {key: places[key][1] for key in planned}
    name = {key: places[key][0] for key in planned}
    middle_x = (core[0] + core[2]) / 2
    middle_y = (core[1] + core[3]) / 2

    def edge_row(key, side):
        gap = core[3] - box[key][3] if side == "north" else box[key][1] - core[1]
        if not edge <= gap <= edge + row:
            fail(f"{name[key]} is {gap / dbu:.1f} um from the {side} core edge, not in the {side} row")

    for lane in ("y", "co", "cg"):
        edge_row(("line_store_0", lane), "north")
    for lane in ("y", "co"):
        edge_row(("line_store_1", lane), "south")
    north_bottom = min(box[("line_store_0", lane)][1] for lane in ("y", "co", "cg"))
    south_top = max(box[("line_store_1", lane)][3] for lane in ("y", "co"))
    band = (south_top + channel, north_bottom - channel)

    clock = placed["pins"]["clk_core"][0][0]
    if not box[("line_store_1", "y")][2] < clock < box[("line_store_1", "co")][0]:
        fail("clk_core is not in the clock gap between decoder 1's Y and Co stores")
    for key in (("line_store_1", "cg"), ("rate_buffer_0", None), ("rate_buffer_1", None), ("window_buffer", None)):
        if box[key][1] < band[0] or box[key][3] > band[1]:
            fail(f"{name[key]} leaves the middle band ({band[0] / dbu:.1f} to {band[1] / dbu:.1f} um)")
    for key in (("rate_buffer_0", None), ("rate_buffer_1", None)):
        if box[key][2] > middle_x:
            fail(f"{name[key]} is not at the band's west end")
    for key in (("line_store_1", "cg"), ("window_buffer", None)):
        if box[key][0] < middle_x:
            fail(f"{name[key]} is not at the band's east end")
    if box[("rate_buffer_0", None)][1] < box[("rate_buffer_1", None)][3]:
        fail("decoder 0's rate buffer is not above decoder 1's")
    if box[("line_store_1", "cg")][3] > middle_y:
        fail(f"{name[('line_store_1', 'cg')]} is not in the band's south half beside decoder 1")
    if box[("window_buffer", None)][1] < box[("line_store_1", "cg")][3]:
        fail("the window buffer is not above decoder 1's band store")
    print(f"compact plan: band {band[0] / dbu:.1f} to {band[1] / dbu:.1f} um, clock gap "
          f"{box[('line_store_1', 'y')][2] / dbu:.1f} to {box[('line_store_1', 'co')][0] / dbu:.1f} um")


def check_pins(placed, config):
    dbu = placed["dbu"]
    die = placed["die"]
    sides = [("s_axis_", "west"), ("m_axi_", "east"), ("ring_", "south"), ("rst_", "south"),
             ("scan_", "south"), ("clk_", "south")]
    allowed_layers = {"met2", "met3"}
    for name, (location, layer) in placed["pins"].items():
        if name in ("VPWR", "VGND"):
            continue
        if location is None:
            fail(f"pin {name} is not placed")
            continue
        x, y = location
        side = ("west" if x <= die[0] + 1000 else "east" if x >= die[2] - 1000 else
                "south" if y <= die[1] + 1000 else "north" if y >= die[3] - 1000 else "inside")
        planned = next((edge for prefix, edge in sides if name.startswith(prefix)), None)
        if planned is None:
            fail(f"pin {name} has no planned edge")
        elif side != planned:
            fail(f"pin {name} is on the {side} edge, planned {planned}")
        if layer not in allowed_layers:
            fail(f"pin {name} is on {layer}")
    clock = placed["pins"]["clk_core"][0]
    offset = abs(clock[0] - (die[0] + die[2]) / 2) / dbu
    print(f"clk_core is {offset:.1f} um from the middle of the south edge")
    if offset > float(config["MACRO_CHANNEL"]):
        fail("clk_core is not at the middle of the south edge")


def check_gates(placed, cells, config, core):
    dbu = placed["dbu"]
    middle_x = (core[0] + core[2]) / 2
    height = float(config["GATE_CLUSTER_HEIGHT"]) * dbu
    # the south row is the stores along the south edge, which in the compact
    # outline leaves out decoder 1's band store
    edge = float(config["MACRO_EDGE_CHANNEL"]) * dbu
    south_top = max(location[1] + cells[MACRO]["size"][1] * dbu
                    for name, (master, location) in placed["components"].items()
                    if master == MACRO and role(name)[0] == "line_store_1"
                    and location[1] - core[1] <= edge + ROW_HEIGHT * dbu)
    north_bottom = min(location[1]
                       for name, (master, location) in placed["components"].items()
                       if master == MACRO and role(name)[0] == "line_store_0")
    place = config["GATE_CLUSTER_PLACE"]
    if place == "gap":
        bottom, top, where = south_top, south_top + height, "north of the clock gap"
    elif place == "middle":
        # the cluster is centred between the two line-store rows, to a row,
        # less the drop that the compact outline gives it
        drop = float(config.get("GATE_CLUSTER_DROP", 0))
        centre = (south_top + north_bottom) / 2 - drop * dbu
        row = 2.72 * dbu
        where = "half-way between the line stores" if not drop else f"{drop:.0f} um below half-way between the line stores"
        bottom, top = centre - height / 2 - row, centre + height / 2 + row
    else:
        fail(f"GATE_CLUSTER_PLACE is {place}, neither gap nor middle")
        return
    gates = {name: location for name, (master, location) in placed["components"].items()
             if re.match(r"u_clock_control\..*u_gate_\w+\.u_cell$", name)}
    if len(gates) < 3:
        fail(f"{len(gates)} regional clock gates found")
    for name, (x, y, _) in gates.items():
        inside = abs(x - middle_x) <= float(config["GATE_CLUSTER_WIDTH"]) * dbu / 2 and bottom <= y <= top
        if not inside:
            fail(f"regional gate {name} at ({x / dbu:.0f}, {y / dbu:.0f}) um is outside the cluster {where}")
    print(f"{len(gates)} regional clock gates in the cluster {where}")
    if OUTLINE == "compact":
        check_gate_centroid(placed, cells, config, gates)


def check_gate_centroid(placed, cells, config, gates):
    """The gates' cluster within the reach of the centroid of clk_core's
    registers, and on the vertical middle line"""
    dbu = placed["dbu"]
    _, pin_net, clock_root = netlist_view(placed, cells)
    places = []
    for name, (master, location) in placed["components"].items():
        if location and SCAN_TWIN.search(master) and clock_root(pin_net.get((name, "CLK"))) == "clk_core":
            width, height = cells[master]["size"]
            places.append((location[0] / dbu + width / 2, location[1] / dbu + height / 2))
    if not places:
        fail("no clk_core registers found for the gates' centroid rule")
        return
    centroid = (sum(x for x, _ in places) / len(places), sum(y for _, y in places) / len(places))
    cluster = (sum(x for x, _, _ in gates.values()) / len(gates) / dbu, sum(y for _, y, _ in gates.values()) / len(gates) / dbu)
    distance = ((centroid[0] - cluster[0]) ** 2 + (centroid[1] - cluster[1]) ** 2) ** 0.5
    reach = float(config["GATE_CENTROID_REACH"])
    print(f"clk_core registers: {len(places)}, centroid ({centroid[0]:.1f}, {centroid[1]:.1f}) um, "
          f"{distance:.1f} um from the gates' cluster (bar {reach:.0f} um)")
    if distance > reach:
        fail(f"the gates' cluster is {distance:.1f} um from the centroid of clk_core's registers, over {reach:.0f} um",
             rule="gate_centroid")


def check_layers(config):
    if config["SIGNAL_LAYERS"] != "met1-met4":
        fail(f"signal layers are {config['SIGNAL_LAYERS']}, not met1-met4")
    pdn = open("flow/pdn.tcl").read()
    strap_layers = set(re.findall(r"add_pdn_stripe .*-layer (met\d)", pdn))
    if strap_layers != {"met1", "met4", "met5"}:
        fail(f"grid straps on {sorted(strap_layers)}, not met4 and met5 over the met1 rails")
    if "-pins met5" not in pdn:
        fail("the grid's block pins are not on met5")


def check_routing(placed, config, vias, routed):
    if not placed["wires"]:
        if routed:
            fail("the layout has no routed signal wires")
        return
    low, high = config["SIGNAL_LAYERS"].split("-")
    allowed = METALS[METALS.index(low):METALS.index(high) + 1]
    for layer, (count, net) in sorted(placed["wires"].items()):
        print(f"signal wires on {layer}: {count}")
        if layer not in allowed:
            fail(f"{count} signal wires on {layer}, such as on net {net}")

    # li1 only under the vias that reach the cells' pins
    definitions = dict(vias, **placed["vias"])
    print(f"signal vias: {sum(count for count, _ in placed['net_vias'].values())}")
    for via, (count, net) in sorted(placed["net_vias"].items()):
        layers = definitions.get(via)
        if layers is None:
            fail(f"via {via} on net {net} has no definition")
        elif not layers <= set(allowed) | {"li1"}:
            fail(f"{count} vias {via} reach {'-'.join(sorted(layers - set(allowed)))}, such as on net {net}")

    # Grid straps on met4 and met5 over the met1 rails, passing over the
    # DRCFILL patches of the via stacks
    strap_layers = set()
    for (layer, shape), (count, net) in sorted(placed["grid"].items()):
        if shape == "DRCFILL":
            continue
        if shape == "FOLLOWPIN" and layer == "met1":
            continue
        if layer in ("met4", "met5"):
            strap_layers.add(layer)
        else:
            fail(f"{count} {shape or 'grid'} wires of {net} on {layer}")
    straps = {layer: count for (layer, shape), (count, _) in placed["grid"].items() if layer in strap_layers}
    print("grid straps: " + ", ".join(f"{count} on {layer}" for layer, count in sorted(straps.items())))
    if strap_layers != {"met4", "met5"}:
        fail(f"grid straps on {sorted(strap_layers)}, not met4 and met5")


def netlist_view(placed, cells):
    """Each component's cell, each pin's net, and the clock port at the root
    of a clock net through buffers and clock gates"""
    components = placed["components"]
    unknown = {"outputs": set(), "inputs": set(), "class": ""}
    master_of = {name: cells.get(master, unknown) for name, (master, _) in components.items()}
    pin_net = {}
    for net, connections in placed["nets"].items():
        for component, pin in connections:
            pin_net[(component, pin)] = net
    drivers = {}
    for net, connections in placed["nets"].items():
        for component, pin in connections:
            if component == "PIN":
                if pin in placed["inputs"]:
                    drivers[net] = ("PIN", pin)
            elif pin in master_of[component]["outputs"]:
                drivers[net] = (component, pin)

    def clock_root(net):
        for _ in range(64):
            component, pin = drivers.get(net, (None, None))
            if component == "PIN":
                return pin
            if component is None:
                return None
            if "dlclkp" in components[component][0]:
                net = pin_net.get((component, "CLK"))
            elif repeater(master_of[component]):
                net = pin_net.get((component, "A"))
            else:
                return None
        return None

    return master_of, pin_net, clock_root


def check_scan(placed, cells, config):
    components = placed["components"]
    master_of, pin_net, clock_root = netlist_view(placed, cells)
    flops = [name for name, (master, _) in components.items() if SCAN_TWIN.search(master)]
    # Spare flops capture nothing and stay out of the chains. The spare
    # check holds their tied data and open outputs.
    plain = [name for name, (master, _) in components.items()
             if re.search(r"__(e)?df\w+_\d+$", master) and not check_spares.SPARE_FLOP.match(name)]
    if plain:
        fail(f"{len(plain)} flops have no scan twin, such as {plain[0]}")
    spares = sum(1 for name in components if check_spares.SPARE_FLOP.match(name))
    print(f"{spares} spare flops left out of the chains")
    domains = {name: clock_root(pin_net.get((name, "CLK"))) for name in flops}
    chain_clocks = re.search(r"set scan_chain_clocks \{([^}]*)\}", open("constraints/common.sdc").read()).group(1).split()
    if chain_clocks != config["SCAN_CHAINS"].split():
        fail("the chain clocks of the constraints and of flow/config.mk differ")

    def reached(net, inverted=False, depth=0):
        """Scan flops (by their SCD) and ports that this net reaches through buffers and inverters."""
        flops_found, ports_found = [], []
        for component, pin in placed["nets"].get(net, []):
            if component == "PIN":
                ports_found.append((pin, inverted))
            elif pin == "SCD" and component in domains:
                flops_found.append((component, inverted))
            elif pin == "A" and repeater(master_of[component]) and depth < 32:
                output = repeater(master_of[component])
                more_flops, more_ports = reached(pin_net.get((component, output)), inverted ^ (output == "Y"), depth + 1)
                flops_found += more_flops
                ports_found += more_ports
        return flops_found, ports_found

    seen = set()
    for chain, clock in enumerate(chain_clocks):
        net = pin_net.get(("PIN", f"scan_in[{chain}]"))
        length = 0
        last = None
        while True:
            next_flops, ports_found = reached(net)
            if len(next_flops) != 1:
                break
            flop, inverted = next_flops[0]
            if inverted:
                fail(f"chain {chain} inverts into {flop}")
            if flop in seen:
                fail(f"chain {chain} loops at {flop}")
                break
            seen.add(flop)
            if domains[flop] != clock:
                fail(f"chain {chain} on {clock} holds {flop} of {domains[flop]}")
            length += 1
            last = flop
            net = pin_net.get((flop, "Q"))
        if len(next_flops) > 1:
            fail(f"chain {chain} forks after {last}")
        if (f"scan_out[{chain}]", False) not in ports_found:
            fail(f"chain {chain} does not reach scan_out[{chain}]")
        if last is not None and re.search(r"stage1|samples\\?\[0\\?\]", last):
            fail(f"chain {chain} ends on a synchronizer's first stage {last}")
        print(f"chain {chain} on {clock}: {length} flops")
    missing = [name for name in flops if name not in seen]
    if missing:
        fail(f"{len(missing)} scan flops are in no chain, such as {missing[0]}")

    # Antenna diodes, and cells that antenna repair hangs on a net with an
    # open output, load scan_en but drive nothing
    def drives(component):
        return any(len(placed["nets"].get(pin_net.get((component, output)), [])) > 1
                   for output in master_of[component]["outputs"])

    scan_enable = [component for component, _ in placed["nets"].get(pin_net.get(("PIN", "scan_en")), [])
                   if component != "PIN" and master_of[component]["class"] != "CORE ANTENNACELL"
                   and (drives(component) or not master_of[component]["outputs"])]
    print(f"scan_en drives {len(scan_enable)} pins")
    if len(scan_enable) > int(config["SCAN_ENABLE_FANOUT"]):
        fail(f"scan_en drives {len(scan_enable)} pins without a buffer tree")


def check_masters(placed, cells):
    unknown = sorted({master for master, _ in placed["components"].values() if master not in cells})
    if unknown:
        fail(f"{len(unknown)} masters are in no LEF, such as {unknown[0]}")
    added = defaultdict(int)
    for master, _ in placed["components"].values():
        kind = cells.get(master, {}).get("class", "")
        if kind in ("CORE SPACER", "CORE ANTENNACELL", "CORE WELLTAP"):
            added[kind.split()[1].lower()] += 1
    print(f"{len(placed['components'])} components, of which {added['spacer']} fill, "
          f"{added['antennacell']} antenna diodes and {added['welltap']} taps")


def main():
    arguments = sys.argv[1:]
    routed = "--routed" in arguments
    arguments = [argument for argument in arguments if argument != "--routed"]
    used_spares = None
    if "--used-spares" in arguments:
        index = arguments.index("--used-spares")
        used_spares = arguments[index + 1] if index + 1 < len(arguments) else None
        arguments = arguments[:index] + arguments[index + 2:]
        if used_spares is None:
            sys.exit(__doc__)
    if len(arguments) != 2:
        sys.exit(__doc__)
    try:
        label = speed_grade.current().label
    except speed_grade.GradeError as error:
        sys.exit(f"check_floorplan: {error}")
    config = settings()
    global PENDING_ROWS
    PENDING_ROWS = pending_rows()
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A/libs.ref")
    cells = {}
    vias = {}
    read_lef(os.path.join(kit, "sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef"), cells)
    read_lef(os.path.join(kit, "sky130_sram_macros/lef", MACRO + ".lef"), cells)
    read_vias(os.path.join(kit, TECH_LEF), vias)
    placed = read_def(arguments[0])
    floorplan = read_def(arguments[1])
    print(f"layout {arguments[0]}{' (routed)' if routed else ''}, floorplan {arguments[1]}, {label}")
    check_masters(placed, cells)
    core = check_outline(floorplan, placed, cells, config, label)
    check_macros(placed, cells, config, core)
    check_pins(placed, config)
    check_gates(placed, cells, config, core)
    check_layers(config)
    check_routing(placed, config, vias, routed)
    check_scan(placed, cells, config)
    check_spares.check(placed, arguments[0], arguments[1], cells, config, routed, fail, used_spares)
    for rule in sorted(set(PENDING_ROWS) - set(listed)):
        fail(f"{PENDING} lists check_floorplan:{OUTLINE}:{rule}, but the rule holds; remove the row")
    if failures:
        print(f"check_floorplan: {len(failures)} failures ({label})")
        sys.exit(1)
    if listed:
        print(f"OPEN check_floorplan: all rules hold but {len(listed)} listed in {PENDING} "
              f"({', '.join(sorted(set(listed)))}) ({label})")
        return
    print(f"check_floorplan: outline, floorplan, pins, layers, scan chains and spare cells hold ({label})")


if __name__ == "__main__":
    main()
