"""Spare gate groups and spare flops of a placed or routed layout, against the plan and the floorplan"""
import math
import os
import re
from collections import Counter, defaultdict

import numpy

import spare_geometry

KIT_PREFIX = "sky130_fd_sc_hd__"
MACRO = "sky130_sram_2kbyte_1rw1r_32x512_8"
TIE = "conb_1"
FLOP = "dfrtp_1"
GROUP_CELL = re.compile(r"^(spare_\d+_\d+)_([a-z]\w*)_(\d+)$")
SPARE_FLOP = re.compile(r"^spare_flop_([a-z]\w*?)_(\d+)$")
FLOP_TIE = re.compile(r"^(spare_flop_[a-z]\w*?_\d+)_tie$")
TAP_NET = re.compile(r"^clock_(?:tap|gates)_(.+)_\d+_\d+_out$")
FLOP_PINS = {"CLK", "D", "RESET_B"}


def centre(layout, cells, name):
    master, location = layout["components"][name]
    if location is None:
        return None
    width, height = cells[master]["size"]
    dbu = layout["dbu"]
    return location[0] / dbu + width / 2, location[1] / dbu + height / 2


def read_list(path, words, fail):
    """Lines of a list file beside the layout, each split into words, or
    None where the file is missing or a line has the wrong number of words"""
    if not os.path.isfile(path):
        fail(f"no {path}")
        return None
    lines = []
    for number, line in enumerate(open(path), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != words:
            fail(f"{path} line {number} is not {words} words: {line.strip()}")
            return None
        lines.append(fields)
    if not lines:
        fail(f"{path} is empty")
        return None
    return lines


class Connections:
    """Nets of each pin, and the driver of each net, from the DEF's NETS"""

    def __init__(self, layout, cells):
        self.layout = layout
        self.cells = cells
        self.net_of = {}
        self.driver = {}
        for net, pins in layout["nets"].items():
            for component, pin in pins:
                self.net_of[(component, pin)] = net
                if component == "PIN":
                    if pin in layout.get("inputs", ()):
                        self.driver[net] = ("PIN", pin)
                elif pin in self.master(component)["outputs"]:
                    self.driver[net] = (component, pin)

    def master(self, component):
        return self.cells.get(self.layout["components"][component][0], {"inputs": set(), "outputs": set()})

    def buffer_input(self, component):
        """Input net of a buffer or inverter, or of a clock gate's clock pin"""
        master = self.master(component)
        if "dlclkp" in self.layout["components"][component][0]:
            return self.net_of.get((component, "CLK"))
        if master["inputs"] == {"A"} and len(master["outputs"]) == 1:
            return self.net_of.get((component, "A"))
        return None

    def trace_up(self, net):
        """The first tap net above a clock net, and the port at the root"""
        tap = None
        for _ in range(64):
            if tap is None and net and TAP_NET.match(net):
                tap = net
            component, _ = self.driver.get(net, (None, None))
            if component is None:
                return tap, None
            if component == "PIN":
                return tap, self.driver[net][1]
            net = self.buffer_input(component)
        return tap, None


def check_groups(layout, cells, config, connections, dont_touch, used, fail):
    gates = Counter(config["SPARE_GATES"].split())
    kit = gates + Counter({TIE: 1})
    groups = defaultdict(dict)
    for name in layout["components"]:
        match = GROUP_CELL.match(name)
        if match:
            group, cell, index = match.groups()
            groups[group][name] = (cell, int(index))

    # Count and mix
    planned = int(config["SPARE_GROUPS"])
    print(f"spare groups: {len(groups)} of {planned} planned, {sum(len(members) for members in groups.values())} cells")
    if abs(len(groups) - planned) > 0.1 * planned:
        fail(f"{len(groups)} spare groups, more than 10% off the {planned} planned")
    for group, members in sorted(groups.items()):
        found = Counter(cell for cell, _ in members.values())
        if found != kit:
            missing = " ".join(f"{count} {cell}" for cell, count in sorted((kit - found).items())) or "nothing"
            extra = " ".join(f"{count} {cell}" for cell, count in sorted((found - kit).items())) or "nothing"
            fail(f"spare group {group} is not the planned mix: {missing} missing, {extra} extra")
        for name, (cell, index) in members.items():
            master = layout["components"][name][0]
            if master != KIT_PREFIX + cell:
                fail(f"spare cell {name} is {master}")
            if index >= kit.get(cell, 0):
                fail(f"spare cell {name} is numbered past the {kit.get(cell, 0)} of its kind")

    # Tie nets reach the group's own pins only, and every unused gate input is on one
    group_ties = {}
    for group, members in sorted(groups.items()):
        ties = [name for name, (cell, _) in members.items() if cell == TIE]
        tie_nets = group_ties.setdefault(group, {})
        for tie in ties:
            for pin in ("LO", "HI"):
                net = connections.net_of.get((tie, pin))
                if net is None:
                    continue
                tie_nets[net] = tie
                strangers = [f"{component} {other}" for component, other in layout["nets"][net] if component not in members]
                if strangers:
                    fail(f"tie net {net} of {group} also reaches {', '.join(strangers[:3])}")
        for name, (cell, _) in sorted(members.items()):
            if cell == TIE or name in used:
                continue
            master = connections.master(name)
            for pin in sorted(master["inputs"]):
                net = connections.net_of.get((name, pin))
                if net is None:
                    fail(f"input {pin} of spare cell {name} is open")
                elif net not in tie_nets:
                    fail(f"input {pin} of spare cell {name} is on net {net}, not on a tie net of {group}")
            for pin in sorted(master["outputs"]):
                net = connections.net_of.get((name, pin))
                if net is not None:
                    fail(f"output {pin} of spare cell {name} is on net {net}, not open")
            if dont_touch is not None and name not in dont_touch:
                fail(f"spare cell {name} is not dont_touch")
        for tie in ties:
            if dont_touch is not None and tie not in dont_touch:
                fail(f"tie cell {tie} is not dont_touch")
    return groups, group_ties


def read_used(path, fail):
    """Spare cells that a change used, from its list: master, group,
    function and the net of each pin"""
    if not os.path.isfile(path):
        fail(f"no list of used spares {path}")
        return None
    used = {}
    for number, line in enumerate(open(path), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        pins = dict(word.split("=", 1) for word in words[4:] if word.count("=") == 1 and not word.startswith("="))
        if len(words) < 5 or len(pins) != len(words) - 4 or any(not net for net in pins.values()):
            fail(f"{path} line {number} is not INSTANCE MASTER GROUP FUNCTION PIN=NET...: {line.strip()}")
            return None
        if words[0] in used:
            fail(f"{path} lists {words[0]} twice")
            return None
        master = words[1] if words[1].startswith(KIT_PREFIX) else KIT_PREFIX + words[1]
        used[words[0]] = (master, words[2], words[3], pins)
    if not used:
        fail(f"{path} lists no spare cell")
        return None
    return used


def check_used(layout, connections, groups, group_ties, used, dont_touch, fail):
    """Each used spare is the listed member of its group, with exactly the
    listed pins and nets, its unused inputs on its own group's tie net"""
    plain = {net.replace("\\", ""): net for net in layout["nets"]}
    other_ties = {net: group for group, nets in group_ties.items() for net in nets}
    rows = []
    for name, (master, group, function, pins) in sorted(used.items()):
        rows.append((name, master.replace(KIT_PREFIX, ""), group, function))
        if name not in layout["components"]:
            fail(f"used spare {name} is not in the layout")
            continue
        match = GROUP_CELL.match(name)
        if not match:
            fail(f"used spare {name} is not a member of a spare group")
            continue
        if match.group(1) != group:
            fail(f"used spare {name} belongs to group {match.group(1)}, listed in {group}")
        if group not in groups:
            fail(f"used spare {name} is listed in group {group}, which is not in the layout")
        found = layout["components"][name][0]
        if found != master:
            fail(f"used spare {name} is {found}, listed as {master}")
        if match.group(2) == TIE:
            fail(f"used spare {name} is a tie cell of its group")

        # Pins and nets as listed, against the DEF and the cell's LEF pins
        cell = connections.master(name)
        signal = cell["inputs"] | cell["outputs"]
        for pin in sorted(set(pins) - signal):
            fail(f"used spare {name} has no pin {pin} in its LEF")
        for pin in sorted(signal - set(pins)):
            fail(f"pin {pin} of used spare {name} is not listed")
        for pin in sorted(set(pins) & signal):
            net = connections.net_of.get((name, pin))
            listed = plain.get(pins[pin].replace("\\", ""), pins[pin])
            if net != listed:
                fail(f"pin {pin} of used spare {name} is on {f'net {net}' if net else 'no net'} "
                     f"in the layout, listed on {pins[pin]}")
            if net is None:
                continue
            if pin in cell["inputs"] and net in other_ties and other_ties[net] != group:
                fail(f"input {pin} of used spare {name} is on tie net {net} of {other_ties[net]}, not of {group}")
            if pin in cell["outputs"]:
                if net in other_ties or net in group_ties.get(group, {}):
                    fail(f"output {pin} of used spare {name} drives tie net {net}")
                elif len(layout["nets"].get(net, [])) < 2:
                    fail(f"output {pin} of used spare {name} drives nothing on net {net}")
        if dont_touch is not None and name in dont_touch:
            fail(f"used spare {name} is still dont_touch")

    # Used spares by name, master, group and function
    header = ("used spare", "master", "group", "function")
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    print(f"used spares: {len(rows)} cells in {len(set(row[2] for row in rows))} groups")
    for row in [header] + rows:
        print("  " + "  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())


def check_plan(groups, path, spacing, fail):
    lines = read_list(path, 5, fail)
    if lines is None:
        return
    header = open(path).readline().split()
    if header[:1] != ["#"] or "pitch_um" not in header:
        fail(f"{path} has no header with the pitch")
        return
    planned_pitch = float(header[header.index("pitch_um") + 1])
    print(f"spare plan: {len(lines)} groups, pitch {planned_pitch:.2f} um")
    if abs(planned_pitch - spacing) > 0.01:
        fail(f"the plan's pitch {planned_pitch:.2f} um is not the {spacing:.2f} um of this floorplan")
    names = {fields[0] for fields in lines}
    for name in sorted(names - set(groups)):
        fail(f"spare group {name} of the plan is not in the layout")
    for name in sorted(set(groups) - names):
        fail(f"spare group {name} is not in the plan")


def check_flops(layout, cells, config, connections, dont_touch, routed, path, fail):
    components = layout["components"]
    flops = sorted(name for name in components if SPARE_FLOP.match(name))
    ties = sorted(name for name in components if FLOP_TIE.match(name))
    if not routed:
        if flops or ties:
            fail(f"{len(flops)} spare flops and {len(ties)} of their tie cells in the placed layout, such as {(flops + ties)[0]}")
        else:
            print("spare flops: none, as planned before the clock tree")
        return
    lines = read_list(path, 5, fail)
    listed = {fields[0]: fields[1:] for fields in lines or []}
    for name in sorted(set(listed) - set(flops)):
        fail(f"spare flop {name} of {path} is not in the layout")
    if lines:
        for name in sorted(set(flops) - set(listed)):
            fail(f"spare flop {name} is not in {path}")

    # Regions and clocks of the tap nets
    tap_clock = {}
    for net in layout["nets"]:
        match = TAP_NET.match(net)
        if match:
            tap_clock.setdefault(match.group(1), connections.trace_up(net)[1])
    if not tap_clock:
        fail("no clock tap nets in the layout")

    reach = float(config["SPARE_FLOP_REACH"])
    worst = (0.0, None)
    by_region = Counter()
    for name in flops:
        region = SPARE_FLOP.match(name).group(1)
        by_region[region] += 1
        master = components[name][0]
        if master != KIT_PREFIX + FLOP:
            fail(f"spare flop {name} is {master}, not {FLOP}")
        if name in listed and listed[name][0] != region:
            fail(f"spare flop {name} is listed in region {listed[name][0]}")
        if dont_touch is not None and name in dont_touch:
            fail(f"spare flop {name} is dont_touch, so the tree builder cannot reconnect it")

        # Clock from a buffer below a tap of its own region
        clock_net = connections.net_of.get((name, "CLK"))
        buffer, _ = connections.driver.get(clock_net, (None, None))
        if buffer in (None, "PIN") or connections.master(buffer)["inputs"] != {"A"} \
                or connections.master(buffer)["outputs"] != {"X"}:
            fail(f"clock pin of spare flop {name} is on net {clock_net}, not driven by a buffer")
        else:
            tap, port = connections.trace_up(clock_net)
            tap_region = TAP_NET.match(tap).group(1) if tap else None
            if tap_region != region:
                fail(f"spare flop {name} of region {region} is clocked from {tap or 'no tap net'} through {buffer}")
            if name in listed and port != listed[name][1]:
                fail(f"spare flop {name} is clocked from {port}, listed on {listed[name][1]}")
            places = [centre(layout, cells, name), centre(layout, cells, buffer)]
            distance = math.dist(*places) if None not in places else math.inf
            worst = max(worst, (distance, name))
            if distance > reach:
                fail(f"spare flop {name} is {distance:.1f} um from its clock buffer {buffer}, over {reach:.0f}")

        # Data tied low and reset tied inactive by its own tie cell, output open
        tie = name + "_tie"
        for pin, tie_pin in (("D", "LO"), ("RESET_B", "HI")):
            net = connections.net_of.get((name, pin))
            pins = set(layout["nets"].get(net, []))
            if pins != {(name, pin), (tie, tie_pin)}:
                where = f"on net {net}" if net else "open"
                fail(f"{pin} of spare flop {name} is {where}, not on {tie} {tie_pin} alone")
        pins = connections.master(name)
        for pin in sorted((pins["inputs"] | pins["outputs"]) - FLOP_PINS):
            net = connections.net_of.get((name, pin))
            if net is not None:
                fail(f"{pin} of spare flop {name} is on net {net}, not open")
        if tie not in components:
            fail(f"spare flop {name} has no tie cell {tie}")
        elif dont_touch is not None and tie not in dont_touch:
            fail(f"tie cell {tie} is not dont_touch")
    for tie in ties:
        if FLOP_TIE.match(tie).group(1) not in components:
            fail(f"tie cell {tie} has no spare flop")

    # Counts by region and clock
    core_regions = sorted(region for region, port in tap_clock.items() if port == "clk_core")
    other_regions = sorted(region for region, port in tap_clock.items() if port != "clk_core")
    total = int(config["SPARE_FLOPS"])
    least = int(config["SPARE_REGION_FLOPS"])
    each = int(config["SPARE_CLOCK_FLOPS"])
    print(f"spare flops: {len(flops)} of {total} planned, " +
          ", ".join(f"{region} {by_region[region]}" for region in core_regions + other_regions))
    if abs(len(flops) - total) > 0.1 * total:
        fail(f"{len(flops)} spare flops, more than 10% off the {total} planned")
    for region in core_regions:
        if by_region[region] < least:
            fail(f"clk_core region {region} has {by_region[region]} spare flops, under {least}")
    by_clock = Counter()
    for region in other_regions:
        by_clock[tap_clock[region]] += by_region[region]
    for clock in sorted(set(tap_clock[region] for region in other_regions)):
        if by_clock[clock] != each:
            fail(f"{clock} has {by_clock[clock]} spare flops, not {each}")
    for region in sorted(set(by_region) - set(tap_clock)):
        fail(f"spare flops of region {region}, which has no clock tap")
    if worst[1]:
        print(f"farthest spare flop from its clock buffer: {worst[1]} {worst[0]:.1f} um (bar {reach:.0f} um)")


def check_distances(layout, cells, groups, floorplan, spacing, group_width, fail):
    names = sorted(groups)
    if not names:
        fail("no spare groups to measure distances from")
        return
    centres = numpy.array([numpy.mean([place for place in (centre(layout, cells, member) for member in groups[name]) if place],
                                      axis=0) for name in names])
    near_bar = spare_geometry.open_bar(spacing)
    far_bar = spare_geometry.channel_bar(floorplan, group_width)
    print(f"spare pitch {spacing:.2f} um, open-area bar {near_bar:.1f} um, channel bar {far_bar:.1f} um")

    standard = [name for name, (master, location) in layout["components"].items()
                if location and cells.get(master, {}).get("class") == "CORE"]
    points = numpy.array([centre(layout, cells, name) for name in standard])
    zones = numpy.array(floorplan.zones)
    inside = ((points[:, None, 0] >= zones[None, :, 0]) & (points[:, None, 0] <= zones[None, :, 2]) &
              (points[:, None, 1] >= zones[None, :, 1]) & (points[:, None, 1] <= zones[None, :, 3])).any(1)
    standard = numpy.array(standard)
    samples = numpy.array(floorplan.samples())
    kinds = [("standard cells outside the macro zones", points[~inside], standard[~inside], near_bar),
             ("standard cells in the macro zones", points[inside], standard[inside], far_bar),
             ("legal-area points", samples, numpy.full(len(samples), "point"), near_bar)]

    # Nearest group of every point, a block of points at a time
    block = 20000
    for kind, where, labels, bar in kinds:
        if not len(where):
            fail(f"no {kind} to measure")
            continue
        distance = numpy.zeros(len(where))
        nearest = numpy.zeros(len(where), dtype=int)
        for start in range(0, len(where), block):
            part = where[start:start + block]
            apart = numpy.hypot(part[:, None, 0] - centres[None, :, 0], part[:, None, 1] - centres[None, :, 1])
            nearest[start:start + block] = apart.argmin(1)
            distance[start:start + block] = apart.min(1)
        far = int(distance.argmax())
        x, y = where[far]
        summary = f"{labels[far]} at ({x:.1f}, {y:.1f}) um, {distance[far]:.1f} um from {names[nearest[far]]}"
        print(f"{len(where)} {kind}: farthest {summary} (bar {bar:.1f} um)")
        over = int((distance > bar).sum())
        if over:
            fail(f"{over} {kind} are more than {bar:.1f} um from a spare group, the farthest {summary}")


def check(layout, layout_path, floorplan_path, cells, config, routed, fail, used_path=None):
    folder = os.path.dirname(os.path.abspath(layout_path))
    stem = os.path.splitext(os.path.basename(layout_path))[0]
    connections = Connections(layout, cells)

    # dont_touch is not in DEF, so the flow writes it from the database
    dont_touch_path = os.path.join(folder, f"{stem}_dont_touch.txt")
    lines = read_list(dont_touch_path, 1, fail)
    dont_touch = {fields[0] for fields in lines} if lines else None
    if dont_touch is not None:
        print(f"dont_touch list: {len(dont_touch)} cells in {dont_touch_path}")

    # Every spare cell is a group member, a spare flop or a flop's tie, and fixed
    for name, (master, location) in sorted(layout["components"].items()):
        if not name.startswith("spare_"):
            continue
        if not (GROUP_CELL.match(name) or SPARE_FLOP.match(name) or FLOP_TIE.match(name)):
            fail(f"spare cell {name} belongs to no group or flop")
        if layout["status"].get(name) != "FIXED":
            fail(f"spare cell {name} is {layout['status'].get(name, 'unplaced')}, not FIXED")

    # Spares that a change used, from its list, and the rest as placed
    used = {}
    if used_path:
        used = read_used(used_path, fail)
        if used is None:
            return
    groups, group_ties = check_groups(layout, cells, config, connections, dont_touch, used, fail)
    if used:
        check_used(layout, connections, groups, group_ties, used, dont_touch, fail)

    # A metal-only change keeps the plan and the spare flops, so their lists
    # may stay beside the frozen floorplan
    frozen_folder = os.path.dirname(os.path.abspath(floorplan_path))
    lists = {}
    for name in ("spare_plan.txt", "spare_flops.txt"):
        lists[name] = os.path.join(folder, name)
        if not os.path.isfile(lists[name]) and os.path.isfile(os.path.join(frozen_folder, name)):
            lists[name] = os.path.join(frozen_folder, name)
            print(f"{name}: none beside the layout, read from {lists[name]}")
    check_flops(layout, cells, config, connections, dont_touch, routed, lists["spare_flops.txt"], fail)

    # Distances, with the bars derived from the floorplan
    lef = os.environ.get("SRAM_LEF") or os.path.join(os.path.dirname(os.path.abspath(floorplan_path)), "lib", MACRO + ".lef")
    if not os.path.isfile(lef):
        fail(f"no macro LEF {lef} for the spare distances")
        return
    try:
        floorplan = spare_geometry.Floorplan(floorplan_path, float(config["MACRO_EDGE_CHANNEL"]))
    except ValueError as error:
        fail(f"spare geometry: {error}")
        return
    floorplan.set_macro_size(*spare_geometry.read_macro_size(lef))
    area = floorplan.legal_area()
    spacing = spare_geometry.pitch(area, int(config["SPARE_GROUPS"]))
    print(f"legal standard-cell area {area / 1e6:.3f} mm2")
    check_plan(groups, lists["spare_plan.txt"], spacing, fail)
    check_distances(layout, cells, {name: list(members) for name, members in groups.items()},
                    floorplan, spacing, float(config["SPARE_GROUP_WIDTH"]), fail)
