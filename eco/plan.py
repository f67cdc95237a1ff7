#!/usr/bin/env python3
"""Plan of the release 1.4 metal-only ECO on the routed release 1.3 block.

Finds the nets that the change taps by RTL register names, and the
synthesized decodes and buffers that it reuses by their logic function
over those registers, picks spare cells from the nearest groups, and writes
the plan that eco/error_clear.tcl carries out. The equivalence checks of the
ECO netlist prove every choice.

Usage: plan.py --netlist final.v --def final.def --liberty SS.lib
               --lef CELLS.lef --tech-lef TECH.lef --spares spare_plan.txt --out DIR
"""
import argparse
import math
import re
import sys

OUTPUTS = {"X", "Y", "Q", "Q_N", "HI", "LO", "GCLK"}
PASSING = re.compile(r"__(buf|clkbuf|inv|clkinv|dlygate|dlymetal|clkdlybuf)[a-z0-9]*_")
INVERTING = re.compile(r"__(inv|clkinv)_")


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        self.cells = {}
        for match in re.finditer(r"\n (sky130_\w+)\s+(\S+)\s*\((.*?)\);", text, re.S):
            pins = dict(re.findall(r"\.(\w+)\(\s*(\S+?)\s*\)", match.group(3)))
            self.cells[clean(match.group(2))] = (match.group(1), {pin: clean(net) for pin, net in pins.items()})
        if not self.cells:
            sys.exit(f"plan: no cells read from {path}")
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if pin in OUTPUTS or pin.startswith("dout"):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def master(self, name):
        return self.cells[name][0]

    def output(self, name):
        outs = [net for pin, net in self.cells[name][1].items() if pin in OUTPUTS]
        return outs[0] if outs else None

    def register(self, net):
        """The flip-flop that drives a register's net"""
        if net not in self.driver:
            sys.exit(f"plan: no register net {net}")
        cell, pin = self.driver[net]
        if pin != "Q":
            sys.exit(f"plan: {net} is not driven by a flip-flop")
        return cell


def clean(name):
    return name.lstrip("\\").replace("\\", "")


def read_functions(path):
    text = open(path).read()
    functions = {}
    for match in re.finditer(r'\n\s*cell \("?(sky130_fd_sc_hd__\w+)"?\)', text):
        start = match.end()
        end = text.find("\n    cell (", start)
        body = text[start:end if end > 0 else len(text)]
        pins = {}
        for pin in re.finditer(r'pin \("?(\w+)"?\)\s*\{', body):
            segment = body[pin.end():pin.end() + 4000].split("pin (")[0]
            function = re.search(r'function\s*:\s*"([^"]*)"', segment)
            if function:
                pins[pin.group(1)] = function.group(1)
        functions[match.group(1)] = pins
    return functions


def read_places(path):
    places = {}
    with open(path) as handle:
        inside = False
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = re.match(r"\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if match:
                    places[clean(match.group(1))] = (int(match.group(3)) / 1000, int(match.group(4)) / 1000)
    if not places:
        sys.exit(f"plan: no placed components in {path}")
    return places


def read_antenna(lef_path, tech_path):
    """Gate areas of inputs and diffusion areas of outputs by master, and the
    side-area ratio curve of met1 to met4"""
    text = open(lef_path).read()
    gates, diffusions = {}, {}
    for macro in re.finditer(r"MACRO (\S+)\n(.*?)END \1\n", text, re.S):
        for pin in re.finditer(r"PIN (\w+)(.*?)END \1", macro.group(2), re.S):
            gate = re.search(r"ANTENNAGATEAREA ([\d.]+)", pin.group(2))
            diffusion = re.search(r"ANTENNADIFFAREA ([\d.]+)", pin.group(2))
            if gate:
                gates[(macro.group(1), pin.group(1))] = float(gate.group(1))
            if diffusion:
                diffusions[(macro.group(1), pin.group(1))] = float(diffusion.group(1))
    tech = open(tech_path).read()
    layers = {}
    for layer in re.finditer(r"LAYER (met[1-4])\n(.*?)END \1", tech, re.S):
        body = layer.group(2)
        thickness = float(re.search(r"THICKNESS ([\d.]+)", body).group(1))
        curve = re.search(r"ANTENNADIFFSIDEAREARATIO PWL \((.*?)\) ;", body).group(1)
        points = [tuple(map(float, point.split())) for point in re.findall(r"\(\s*([\d.]+\s+[\d.]+)\s*\)", curve)]
        layers[layer.group(1)] = (thickness, points)
    if len(layers) != 4:
        sys.exit("plan: met1 to met4 antenna rules not all found in the technology LEF")
    return gates, diffusions, layers


def curve_value(points, x):
    for (x0, y0), (x1, y1) in zip(points, points[1:]):
        if x <= x1:
            return y0 if x1 == x0 else y0 + (y1 - y0) * (x - x0) / (x1 - x0)
    return points[-1][1]


class Logic:
    """Values of nets over the registers given, for every state at once"""

    def __init__(self, netlist, functions, registers):
        self.netlist = netlist
        self.functions = functions
        self.count = 1 << len(registers)
        self.mask = (1 << self.count) - 1
        self.values = {}
        for index, net in enumerate(registers):
            value = 0
            for state in range(self.count):
                if state >> index & 1:
                    value |= 1 << state
            self.values[net] = value

    def value(self, net, depth=0):
        if net in self.values:
            return self.values[net]
        driver = self.netlist.driver.get(net)
        if driver is None or depth > 30:
            return None
        cell, pin = driver
        master, pins = self.netlist.cells[cell]
        function = self.functions.get(master, {}).get(pin)
        if function is None or "CLK" in pins or "GATE" in pins:
            return None
        inputs = {}
        for name in set(re.findall(r"[A-Za-z_]\w*", function)):
            value = self.value(pins[name], depth + 1)
            if value is None:
                return None
            inputs[name] = value
        result = eval(function.replace("!", "~"), {}, inputs) & self.mask
        self.values[net] = result
        return result

    def table(self, predicate):
        value = 0
        for state in range(self.count):
            if predicate(state):
                value |= 1 << state
        return value

    def matches(self, roots, target):
        """Nets in the fanout of the roots whose value is the target"""
        found, seen, frontier = [], set(), list(roots)
        while frontier:
            net = frontier.pop()
            for cell, _ in self.netlist.loads.get(net, []):
                output = self.netlist.output(cell)
                if output is None or output in seen:
                    continue
                seen.add(output)
                value = self.value(output)
                if value is None:
                    continue
                if value == target:
                    found.append(output)
                frontier.append(output)
        return found


def main():
    parser = argparse.ArgumentParser()
    for option in ("netlist", "def", "liberty", "lef", "tech-lef", "spares", "out"):
        parser.add_argument("--" + option, required=True)
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    functions = read_functions(args.liberty)
    places = read_places(getattr(args, "def"))
    gates, diffusions, layers = read_antenna(args.lef, args.tech_lef)

    def place(cell):
        if cell not in places:
            sys.exit(f"plan: {cell} is not placed")
        return places[cell]

    def net_points(net):
        points = []
        if net in netlist.driver:
            points.append(place(netlist.driver[net][0]))
        points += [place(cell) for cell, _ in netlist.loads.get(net, [])]
        return points

    def distance(a, b):
        return abs(a[0] - b[0]) + abs(a[1] - b[1])

    def reach(net, point):
        return min(distance(p, point) for p in net_points(net))

    # Registers of the change, by RTL name
    registers = "u_config_registers"
    address = [f"{registers}.access_address[{bit}]" for bit in range(8)]
    valid = f"{registers}.access_valid"
    write = f"{registers}.access_write"
    flag = "u_axi_write_master.axi_error"
    synced = "u_axi_write_master.u_error_sync.q"
    pulse_register = "u_axi_write_master.error_seen"
    for net in address + [valid, write, flag, synced, pulse_register]:
        netlist.register(net)
    flag_cell = netlist.register(flag)
    pulse_cell = netlist.register(pulse_register)

    # Decodes of the captured address, by function over its eight bits
    decode = Logic(netlist, functions, address)
    literals = {}

    # Of the nets that carry a literal, the one whose reach to the anchor
    # over its driver's strength is least. Delay cells are left out, and a
    # flip-flop's own output counts at half its strength, since the captured
    # request registers sit near their slew limit.
    def strength(net):
        cell, pin = netlist.driver[net]
        master = netlist.master(cell)
        if re.search(r"__(dlygate|dlymetal|clkdlybuf)", master):
            return 0.0
        size = re.search(r"_(\d+)$", master)
        value = max(float(size.group(1)) if size else 1.0, 0.5)
        return value / 2 if pin == "Q" else value

    def pick(name, candidates, anchor, what):
        candidates = [net for net in candidates if strength(net) > 0]
        if not candidates:
            sys.exit(f"plan: no net carries {what}")
        literals[name] = min(candidates, key=lambda net: (reach(net, anchor) / strength(net), net))
        return literals[name]

    anchor = place(flag_cell)
    pick("low_six", decode.matches(address, decode.table(lambda a: a & 15 == 6)), anchor, "address[3:0] == 6")
    pick("upper_zero", decode.matches(address, decode.table(lambda a: a >> 4 == 0)), anchor, "address[7:4] == 0")
    pick("not_one", decode.matches(address, decode.table(lambda a: a != 1)), anchor, "address != 1")

    # The captured request and the flag, through buffers of the same sense
    def copies(net):
        found, frontier = [net], [net]
        while frontier:
            current = frontier.pop()
            for cell, pin in netlist.loads.get(current, []):
                master = netlist.master(cell)
                if PASSING.search(master) and not INVERTING.search(master) and pin == "A":
                    output = netlist.output(cell)
                    found.append(output)
                    frontier.append(output)
        return found

    pick("valid", copies(valid), anchor, valid)
    pick("write", copies(write), anchor, write)
    pick("flag", copies(flag), anchor, flag)
    pick("synced", copies(synced), anchor, synced)

    # The flag's next state: the OR of the synchronized error and the flag
    flag_pins = netlist.cells[flag_cell][1]
    literals["flag_next_old"] = flag_pins["D"]
    state = Logic(netlist, functions, [synced, flag])
    if state.value(flag_pins["D"]) is None or state.value(flag_pins["D"]) != state.values[synced] | state.values[flag]:
        sys.exit(f"plan: {flag_cell} D is not the OR of {synced} and {flag}")

    # Response data bits 0 and 4 behind the response FIFO's entries
    def response_bit(bit):
        # The net that feeds every entry's data pin, driven by a buffer or
        # inverter of the register file's read mux; its value must be the
        # read data bit itself, with an even count of inverters behind it
        nets = set()
        for cell, (master, pins) in netlist.cells.items():
            if re.fullmatch(rf"u_ring_node\.u_response_fifo\.g_entry\[\d+\]\.entry_data\[{bit}\]\$\S*", cell):
                nets.add(pins["D"])
        if len(nets) != 1:
            sys.exit(f"plan: response bit {bit} entries are fed by {sorted(nets)}")
        net = nets.pop()
        current, inversions = net, 0
        while True:
            driver, _ = netlist.driver[current]
            master = netlist.master(driver)
            if not PASSING.search(master):
                break
            inversions += 1 if INVERTING.search(master) else 0
            current = netlist.cells[driver][1]["A"]
        if inversions % 2:
            sys.exit(f"plan: response bit {bit} net {net} is the inverse of the read data")
        return net

    literals["response_four"] = response_bit(4)
    literals["response_zero"] = response_bit(0)

    # Bit 0 is taken in the inverse, from the inverter ahead of the entries'
    # net, so that the new NAND drives them with the large gates of its
    # inputs on the long wires
    driver, _ = netlist.driver[literals["response_zero"]]
    if not INVERTING.search(netlist.master(driver)):
        sys.exit(f"plan: response bit 0 net {literals['response_zero']} is not driven by an inverter")
    literals["response_zero_n"] = netlist.cells[driver][1]["A"]

    # The pulse: the enable term of the error register's next state, and the
    # complements that its inverters already hold
    pulse_pins = netlist.cells[pulse_cell][1]
    driver, _ = netlist.driver[pulse_pins["D"]]
    master, pins = netlist.cells[driver]
    if not master.startswith("sky130_fd_sc_hd__a21o_") or pins["B1"] not in copies(pulse_register):
        sys.exit(f"plan: {pulse_cell} D is not (A1 & A2) | {pulse_register}")
    complements = []
    for pin in ("A1", "A2"):
        inverter, _ = netlist.driver[pins[pin]]
        if not INVERTING.search(netlist.master(inverter)):
            sys.exit(f"plan: {driver}/{pin} is not driven by an inverter")
        complements.append(netlist.cells[inverter][1]["A"])
    literals["enable_error_not_a"], literals["enable_error_not_b"] = complements
    literals["pulse_old"] = pulse_pins["D"]

    # The core reset's tree: nets of the same sense as the register file's
    # reset, fanned out from the same root, nearest to the flag
    reset_net = netlist.cells[netlist.register(valid)][1]["RESET_B"]
    net, inversions = reset_net, 0
    while True:
        driver, _ = netlist.driver[net]
        master = netlist.master(driver)
        if not PASSING.search(master):
            break
        inversions += 1 if INVERTING.search(master) else 0
        net = netlist.cells[driver][1]["A"]
    root, sense = net, inversions % 2
    tree, frontier = {root: 0}, [root]
    while frontier:
        current = frontier.pop()
        for cell, pin in netlist.loads.get(current, []):
            master = netlist.master(cell)
            if PASSING.search(master) and pin == "A":
                output = netlist.output(cell)
                tree[output] = tree[current] ^ (1 if INVERTING.search(master) else 0)
                frontier.append(output)
    core_reset = [net for net, parity in tree.items() if parity == sense and net != root]
    old_reset = flag_pins["RESET_B"]
    if old_reset in core_reset:
        sys.exit(f"plan: {flag_cell} is already on the core reset")
    literals["core_reset"] = min(core_reset, key=lambda net: (reach(net, anchor), net))
    literals["flag_reset_old"] = old_reset

    # Spare groups and their free cells
    groups = {}
    for line in open(args.spares):
        if line.startswith("#") or not line.strip():
            continue
        name = line.split()[0]
        groups[name] = []
    for cell, (master, pins) in netlist.cells.items():
        match = re.fullmatch(r"(spare_\d+_\d+)_(\w+?)_(\d+)", cell)
        if match and match.group(1) in groups and not master.endswith("conb_1"):
            groups[match.group(1)].append(cell)
    tie = {}
    for group, members in groups.items():
        nets = {net for cell in members for pin, net in netlist.cells[cell][1].items() if pin not in OUTPUTS}
        if len(nets) != 1:
            sys.exit(f"plan: spare group {group} inputs are on {sorted(nets)}")
        tie[group] = nets.pop()
    centre = {group: tuple(sum(place(cell)[axis] for cell in members) / len(members) for axis in (0, 1))
              for group, members in groups.items()}

    # The change, gate by gate: function, master, inputs by pin, and the
    # loads that move to its output
    gates_plan = [
        ("address_six", "and2_2", {"A": "low_six", "B": "upper_zero"}, [], [flag_cell]),
        ("valid_n", "inv_2", {"A": "valid"}, [], []),
        ("read_request", "nor2_2", {"A": "write", "B": "valid_n"}, [], []),
        ("read_request_drive", "buf_4", {"A": "read_request"}, [], []),
        ("clear_n", "nand2_2", {"A": "read_request_drive", "B": "address_six"}, [], [flag_cell]),
        ("flag_next", "mux2_2", {"A0": "synced", "A1": "flag_next_old", "S": "clear_n"}, [(flag_cell, "D")], []),
        ("read_four_n", "a21oi_2", {"A1": "address_six", "A2": "flag", "B1": "response_four"}, [], []),
        ("read_four", "inv_2", {"A": "read_four_n"}, "response_four", []),
        ("read_zero", "nand2_2", {"A": "response_zero_n", "B": "not_one"}, [], []),
        ("read_zero_drive", "buf_4", {"A": "read_zero"}, "response_zero", []),
        ("error_pulse", "nor2_2", {"A": "enable_error_not_a", "B": "enable_error_not_b"}, [], []),
        ("error_pulse_drive", "buf_4", {"A": "error_pulse"}, [(pulse_cell, "D")], []),
    ]

    used, plan, points = set(), [], {}
    for function, master, inputs, moved, toward in gates_plan:
        if isinstance(moved, str):
            moved = list(netlist.loads[literals[moved]])
        known = []
        for net in inputs.values():
            if net in literals:
                known.append(place(netlist.driver[literals[net]][0]))
            elif net in points:
                known.append(points[net])
        known += [place(cell) for cell in toward]
        if moved:
            loads = [place(cell) for cell, _ in moved]
            known.append((sum(p[0] for p in loads) / len(loads), sum(p[1] for p in loads) / len(loads)))
        centroid = (sum(p[0] for p in known) / len(known), sum(p[1] for p in known) / len(known))
        choices = []
        for group, members in groups.items():
            for cell in members:
                if cell not in used and netlist.master(cell) == "sky130_fd_sc_hd__" + master:
                    choices.append((distance(centre[group], centroid), group, cell))
        if not choices:
            sys.exit(f"plan: no free spare {master}")
        _, group, cell = min(choices)
        used.add(cell)
        points[function] = place(cell)
        plan.append((cell, master, group, function, inputs, moved))

    # Nets by name: a literal's net, or the new net of a gate's output
    def net_of(name):
        return literals.get(name, f"eco_{name}")

    # Longest run that each receiving pin can take on met1 to met4, with and
    # without the driver's diffusion joined on the same layer
    def limits(receiver_master, pin, driver_master, driver_pin):
        gate = gates.get(("sky130_fd_sc_hd__" + receiver_master if not receiver_master.startswith("sky130") else receiver_master, pin))
        diffusion = diffusions.get((driver_master, driver_pin), 0.0)
        result = {}
        for layer, (thickness, points_) in layers.items():
            side = 2 * thickness
            result[layer] = (400 * gate / side if gate else 0.0, curve_value(points_, diffusion) * gate / side if gate else 0.0)
        return gate, diffusion, result

    with open(f"{args.out}/plan.txt", "w") as out:
        out.write("# Release 1.4 ECO plan, generated by eco/plan.py from the release 1.3 netlist and DEF\n")
        for name, net in sorted(literals.items()):
            out.write(f"literal {name} {net}\n")
        for cell, master, group, function, inputs, moved in plan:
            pins = " ".join(f"{pin}={net_of(net)}" for pin, net in inputs.items())
            out.write(f"use {cell} {master} {group} {function} {pins} Y={'eco_' + function}\n".replace(" Y=", " OUT="))
            for load, pin in moved:
                out.write(f"move {load} {pin} eco_{function}\n")
        out.write(f"move {flag_cell} RESET_B {literals['core_reset']}\n")
        for group in sorted({entry[2] for entry in plan}):
            out.write(f"tie {group} {tie[group]}\n")
        out.write("end\n")

    with open(f"{args.out}/plan_report.txt", "w") as out:
        out.write("# Spare cells, distances and antenna limits of the release 1.4 ECO plan (eco/plan.py)\n")
        out.write("# cell group function: distance in um from the cell to each known point it connects\n")
        farthest = 0.0
        for cell, master, group, function, inputs, moved in plan:
            here = place(cell)
            parts = []
            for pin, name in inputs.items():
                if name in literals:
                    far = reach(literals[name], here)
                    farthest = max(farthest, far)
                    driver, driver_pin = netlist.driver[literals[name]]
                    gate, diffusion, runs = limits(master, pin, netlist.master(driver), driver_pin)
                    parts.append(f"{pin}<-{literals[name]} {far:.1f}um gate {gate} diff {diffusion} "
                                 f"met3 {runs['met3'][0]:.0f}/{runs['met3'][1]:.0f}um met1 {runs['met1'][0]:.0f}/{runs['met1'][1]:.0f}um")
            for load, pin in moved:
                far = distance(place(load), here)
                farthest = max(farthest, far)
                out_master = netlist.master(load)
                gate, diffusion, runs = limits(out_master, pin, "sky130_fd_sc_hd__" + master, "X" if master.startswith(("and", "or", "mux", "buf")) else "Y")
                parts.append(f"->{load}/{pin} {far:.1f}um gate {gate} diff {diffusion} met3 {runs['met3'][0]:.0f}/{runs['met3'][1]:.0f}um met1 {runs['met1'][0]:.0f}/{runs['met1'][1]:.0f}um")
            out.write(f"{cell} {group} {function}: " + "; ".join(parts) + "\n")
        out.write(f"farthest {farthest:.1f} um\n")
        out.write("tapped " + " ".join(sorted(set(literals.values()))) + "\n")
        out.write("end\n")
    print(open(f"{args.out}/plan.txt").read())
    print(open(f"{args.out}/plan_report.txt").read())


if __name__ == "__main__":
    main()
