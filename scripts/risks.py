#!/usr/bin/env python3
"""The known risks measured on a routed layout, with the clock insertion,
port slack and pin figures that the integration notes quote."""

import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

import speed_grade

CORNERS = {"ss": "ss_100C_1v60", "tt": "tt_025C_1v80", "ff": "ff_n40C_1v95"}
GROUPS = {
    "history_0": "colour history, decoder 0",
    "history_1": "colour history, decoder 1",
    "stream": "stream FIFO and parser",
    "rate_buffer_0": "rate buffer 0 to decoder 0",
    "rate_buffer_1": "rate buffer 1 to decoder 1",
}
PORT_GROUPS = ["s_axis_inputs", "s_axis_tready", "m_axi_inputs", "m_axi_outputs", "ring_inputs", "ring_outputs",
               "resets"]


def session(args, script, name, environment):
    """Runs one layout-tool session and returns its records by kind."""
    out = os.path.join(args.out, f"{name}.txt")
    log = os.path.join(args.out, f"{name}.log")
    if os.path.exists(out):
        os.remove(out)
    env = dict(os.environ, RISKS_OUT=out, **environment)
    with open(log, "w") as handle:
        status = subprocess.run([args.tool, "-threads", "1", "-no_splash", "-exit", script],
                                env=env, stdout=handle, stderr=subprocess.STDOUT).returncode
    if status or not os.path.exists(out):
        sys.exit(f"risks: the session {name} failed, see {log}")
    if name in CORNERS:
        try:
            args.grade.check_session(open(log).read(), log)
        except speed_grade.GradeError as error:
            sys.exit(f"risks: {error}")
    records = {}
    with open(out) as handle:
        lines = [line.rstrip("\n").split("\t") for line in handle]
    if not lines or lines[-1] != ["end"]:
        sys.exit(f"risks: {out} ends early")
    for fields in lines[:-1]:
        records.setdefault(fields[0], []).append(fields[1:])
    return records


def table(header, rows):
    """A reStructuredText simple table, readable as plain text too."""
    cells = [[str(value) for value in row] for row in [header] + rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(value.ljust(width) for value, width in zip(cells[0], widths)).rstrip(), rule]
    text += ["  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip() for row in cells[1:]]
    return text + [rule, ""]


def paths(records, kind):
    """Path records of one kind by name: slack, start, end, launch clock."""
    found = {}
    for fields in records.get(kind, []):
        if fields[1] == "none":
            found[fields[0]] = None
        else:
            found[fields[0]] = {"slack": float(fields[1]), "start": fields[2], "end": fields[3],
                                "clock": None if fields[4] == "-" else float(fields[4])}
    if not found:
        sys.exit(f"risks: no {kind} records")
    return found


def register(pin):
    return pin.rsplit("/", 1)[0]


def short(name):
    return name.replace("u_clock_control.", "").replace(".u_cell", "").replace("u_slice_decoder.", "")


def gate_name(gate):
    found = re.search(r"g_decoder_gate\[(\d+)\]", gate)
    return f"decoder {found.group(1)}" if found else gate.split("u_gate_")[1].split(".")[0]


def gate_section(ss):
    gate_clock = {fields[0]: float(fields[1]) for fields in ss["gate_clock"]}
    enable = paths(ss, "gate_enable")
    region = paths(ss, "gate_enable_region")
    figures = []
    rows = []
    for gate in sorted(gate_clock):
        for label, path in (("any", enable[gate]), ("own region", region[gate])):
            if path is None:
                sys.exit(f"risks: no enable path into {gate} from {label}")
            given = path["clock"] - gate_clock[gate]
            rows.append((gate_name(gate), label, f"{path['slack']:.3f}", register(path["start"]),
                         f"{path['clock']:.3f}", f"{gate_clock[gate]:.3f}", f"{given:.3f}"))
        figures.append((f"gate_enable_slack_{gate_name(gate).replace(' ', '_')}", min(enable[gate]["slack"], region[gate]["slack"])))
    worst_given = max(region[gate]["clock"] - gate_clock[gate] for gate in gate_clock)
    figures.append(("gate_enable_launch_given_up", worst_given))
    text = ["Regional gate enables (ss)", "--------------------------", "",
            "Setup slack into each gate's enable, from any register and from a register",
            "clocked through the gate itself. The launching register's clock (late)",
            "against the gate's clock pin (early) is what the launch gives up.", ""]
    text += table(("gate", "launched from", "slack (ns)", "launching register", "launch clock (ns)",
                   "gate clock (ns)", "given up (ns)"), rows)
    return text, figures


def loop_section(ss):
    rows = []
    figures = []
    for kind, label in (("loop_stage", "into the loop registers"), ("reconstruction_loop", "loop registers to loop registers"),
                        ("history_select", "history select into the lanes")):
        for decoder, path in sorted(paths(ss, kind).items()):
            if path is None:
                sys.exit(f"risks: no {kind} path in decoder {decoder}")
            rows.append((decoder, label, f"{path['slack']:.3f}", short(register(path["start"])), short(register(path["end"]))))
        figures.append((f"{kind}_slack", min(path["slack"] for path in paths(ss, kind).values())))
    text = ["Reconstruction loop with the history select (ss)", "-----------------------------------------------", "",
            "Loop registers are those of the three reconstruction lanes and the colour",
            "history. Reset recovery paths are left out.", ""]
    text += table(("decoder", "paths", "slack (ns)", "from", "to"), rows)
    return text, figures


def line_store_section(ss, period):
    reads = paths(ss, "line_store_read")
    addresses = paths(ss, "line_store_address")
    rows = []
    for macro in sorted(reads):
        read = reads[macro]
        address = addresses[macro]
        if read is None or address is None:
            sys.exit(f"risks: no read path at {macro}")
        rows.append((short(macro).replace(".u_macro", ""), f"{read['slack']:.3f}", short(register(read["end"])),
                     f"{address['slack']:.3f}"))
    text = ["Line-store reads (ss)", "---------------------", "",
            f"Read data leaves the macro after the falling edge and is captured at the next",
            f"rising edge, half a period ({period / 2:.3f} ns) later, beside the macro. The",
            "memory's view is typical only, with a 10% derate, so these slacks are estimates.", ""]
    text += table(("line store", "read slack (ns)", "capturing register", "read address slack (ns)"), rows)
    figures = [("line_store_read_slack", min(path["slack"] for path in reads.values())),
                ("line_store_address_slack", min(path["slack"] for path in addresses.values()))]
    return text, figures


def percentile(values, share):
    values = sorted(values)
    return values[min(len(values) - 1, int(share * len(values)))]


def inside(box, x, y):
    return box[0] <= x < box[2] and box[1] <= y < box[3]


def read_congestion_report(path):
    """Overflow entries of the flow's congestion report: direction, capacity,
    usage and the centre of the cell in um."""
    entries = []
    with open(path) as handle:
        text = handle.read()
    for block in text.split("violation type: ")[1:]:
        direction = block.split()[0]
        usage = re.search(r"capacity:(\d+) usage:(\d+)", block)
        box = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", block)
        if not usage or not box:
            sys.exit(f"risks: unreadable entry in {path}: {block[:80]}")
        x0, y0, x1, y1 = (float(value) for value in box.groups())
        entries.append((direction, int(usage.group(1)), int(usage.group(2)), (x0 + x1) / 2, (y0 + y1) / 2))
    return entries


def congestion_section(records, report_path):
    units = float(records["units"][0][0])
    macros = [tuple(int(value) for value in fields[1:]) for fields in records["macro"]]
    bins = []
    for layer, x0, y0, x1, y1, capacity, usage in records["bin"]:
        x0, y0, x1, y1 = (int(value) for value in (x0, y0, x1, y1))
        centre = ((x0 + x1) / 2, (y0 + y1) / 2)
        if float(capacity) == 0 or any(inside(box, *centre) for box in macros):
            continue
        bins.append((layer, centre[0] / units, centre[1] / units, float(capacity), float(usage)))
    boxes = {}
    for group, x0, y0, x1, y1 in records["cell"]:
        boxes.setdefault(group, []).append(((int(x0) + int(x1)) / 2 / units, (int(y0) + int(y1)) / 2 / units))
    missing = set(GROUPS) - set(boxes)
    if missing:
        sys.exit(f"risks: no cells of {', '.join(sorted(missing))} in the global-route database")
    regions = {"die": None}
    for group in GROUPS:
        xs = [x for x, _ in boxes[group]]
        ys = [y for _, y in boxes[group]]
        regions[group] = (percentile(xs, 0.02), percentile(ys, 0.02), percentile(xs, 0.98), percentile(ys, 0.98))
    entries = read_congestion_report(report_path)

    rows = []
    worst_rows = []
    box_rows = []
    figures = []
    for region, box in regions.items():
        place = "whole core" if box is None else f"({box[0]:.0f}, {box[1]:.0f}) to ({box[2]:.0f}, {box[3]:.0f})"
        chosen = [item for item in bins if box is None or inside(box, item[1], item[2])]
        if not chosen:
            sys.exit(f"risks: no global-route cells in {region}")
        for layer in ("met2", "met3"):
            layer_bins = [item for item in chosen if item[0] == layer]
            use = sum(item[4] for item in layer_bins) / sum(item[3] for item in layer_bins)
            full = sum(1 for item in layer_bins if item[4] >= item[3])
            over = sum(1 for item in layer_bins if item[4] > item[3])
            worst = sorted(layer_bins, key=lambda item: item[4] / item[3], reverse=True)[:3]
            direction = "Vertical" if layer == "met2" else "Horizontal"
            overflow = [entry for entry in entries if entry[0] == direction and (box is None or inside(box, entry[3], entry[4]))]
            label = "die" if box is None else GROUPS[region]
            rows.append((label, layer, len(layer_bins), f"{100 * use:.1f}", full, over, len(overflow)))
            for item in worst:
                worst_rows.append((label, layer, f"({item[1]:.0f}, {item[2]:.0f})", f"{item[4]:.0f} / {item[3]:.0f}"))
            key = "die" if box is None else region
            figures.append((f"{key}_{layer}_use_pct", 100 * use))
            figures.append((f"{key}_{layer}_over_cells", over))
        if box is not None:
            box_rows.append((GROUPS[region], place))

    text = ["Routing use at global route", "---------------------------", "",
            "Use is the share of a global-route cell's tracks that are taken, counting the",
            "share that the flow holds back on each layer, so a free cell already reads",
            "about 45% on met2 and 35% on met3. Cells over macros are left out. A region",
            "is the box of its units' registers and macros (2% cut at each side). The",
            "flow's overflow entries are counted by direction (vertical for met2,",
            "horizontal for met3, each shared with the layer two up or down). Full cells",
            "have every track taken, and cells over have more wires than tracks.", ""]
    text += table(("region", "box (um)"), box_rows)
    text += table(("region", "layer", "cells", "use (%)", "full", "over", "flow overflow entries"), rows)
    text += ["Worst cells by layer (centre in um, tracks used / tracks):", ""]
    text += table(("region", "layer", "cell", "use"), worst_rows)
    return text, figures


def integration_section(corners, def_path):
    rows = []
    figures = []
    for corner, records in corners.items():
        for clock, sinks, earliest, mean, latest in records["insertion"]:
            rows.append((clock, corner, sinks, earliest, mean, latest))
            figures.append((f"{clock}_insertion_latest_{corner}", float(latest)))
            figures.append((f"{clock}_insertion_earliest_{corner}", float(earliest)))
    rows.sort(key=lambda row: (["clk_core", "clk_rx", "clk_mem", "clk_cfg"].index(row[0]), list(CORNERS).index(row[1])))
    text = ["Clock insertion", "---------------", "",
            "Over every register and memory clock pin, with 5% derates: earliest early",
            "arrival, mean arrival at the registers (which the port budgets count from),",
            "and latest late arrival.", ""]
    text += table(("clock", "corner", "sinks", "earliest (ns)", "mean (ns)", "latest (ns)"), rows)

    port_rows = []
    for group in PORT_GROUPS:
        row = [group]
        for kind, corner in (("port_setup", "ss"), ("port_hold", "ss"), ("port_hold", "ff")):
            path = paths(corners[corner], kind).get(group, "missing")
            if path == "missing":
                sys.exit(f"risks: no {kind} record of {group} at {corner}")
            row.append("no path" if path is None else f"{path['slack']:.3f}")
            if path is not None:
                figures.append((f"{group}_{kind.split('_')[1]}_{corner}", path["slack"]))
        port_rows.append(row)
    text += ["Port slack", "----------", "",
             "Worst slack of each port group against its budget in mode func.", ""]
    text += table(("ports", "setup ss (ns)", "hold ss (ns)", "hold ff (ns)"), port_rows)

    pins = {}
    for name, kind, layer, x0, y0, x1, y1, width, height in corners["ss"]["pin"]:
        x0, y0, x1, y1, width, height = (int(value) for value in (x0, y0, x1, y1, width, height))
        if x0 <= 0:
            side = "west"
        elif x1 >= width:
            side = "east"
        elif y0 <= 0:
            side = "south"
        elif y1 >= height:
            side = "north"
        else:
            side = "core"
        base = re.sub(r"\[\d+\]$", "", name)
        entry = pins.setdefault((base, kind), {"bits": set(), "sides": set(), "layers": set(), "along": []})
        entry["bits"].add(name if kind == "SIGNAL" else (x0, y0))
        entry["sides"].add(side)
        entry["layers"].add(layer)
        entry["along"] += [x0, x1] if side in ("south", "north", "core") else [y0, y1]
    pin_rows = []
    for (base, kind), entry in sorted(pins.items(), key=lambda item: (sorted(item[1]["sides"]), item[0][0])):
        span = f"{min(entry['along']) / 1000:.0f} to {max(entry['along']) / 1000:.0f}"
        pin_rows.append((base, len(entry["bits"]), kind.lower(), "/".join(sorted(entry["sides"])),
                         "/".join(sorted(entry["layers"])), span))
    text += ["Pins", "----", "",
             f"From {def_path}. The span runs along the edge in um (x on the south and",
             "north edges and for supply shapes in the core, y on the west and east edges).", ""]
    text += table(("port", "pins or shapes", "use", "side", "layer", "span (um)"), pin_rows)
    return text, figures


PORT_BUDGETS = {
    "s_axis_inputs": ("``s_axis_*`` inputs", "``clk_rx``", "input delay 9.0", "clock pin"),
    "s_axis_tready": ("``s_axis_tready``", "``clk_rx``", "output delay 9.0", "clock pin"),
    "m_axi_inputs": ("``m_axi_*`` inputs", "``clk_mem``", "input delay 8.8", "clock pin"),
    "m_axi_outputs": ("``m_axi_*`` outputs", "``clk_mem``", "output delay 8.0", "clock pin"),
    "ring_inputs": ("``ring_in_*``", "``clk_cfg``", "input delay 16.0", "mean arrival"),
    "ring_outputs": ("``ring_out_*``", "``clk_cfg``", "output delay 16.0", "mean arrival"),
    "resets": ("``rst_*_n``", "own domain", "input delay 0, at most 10.0 to every first stage", "clock pin"),
}


def list_table(title, header, rows):
    text = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        text.append(f"   * - {row[0]}")
        text += [f"     - {value}" for value in row[1:]]
    return text + [""]


def integration_tables(corners, layout, grade):
    """The clock and port tables of the integration notes, ready to paste."""
    periods = {clock["port"]: str(clock["period_ns"]) for clock in grade.design["clocks"]}
    layout = f"{layout}, {grade.label}"
    insertion = {}
    for corner, records in corners.items():
        for clock, _, earliest, mean, latest in records["insertion"]:
            insertion.setdefault(clock, {})[corner] = f"{earliest} / {mean} / {latest}"
    rows = [[f"``{clock}``", periods[clock]] + [insertion[clock][corner] for corner in CORNERS] for clock in periods]
    text = list_table(f"Clock insertion in ns (``make risks``, {layout})",
                      ["clock", "period (ns)", "ss earliest / mean / latest", "tt earliest / mean / latest",
                       "ff earliest / mean / latest"], rows)
    rows = []
    for group in PORT_GROUPS:
        row = list(PORT_BUDGETS[group])
        for kind, corner in (("port_setup", "ss"), ("port_hold", "ss"), ("port_hold", "ff")):
            path = paths(corners[corner], kind)[group]
            row.append("not timed" if path is None else f"{path['slack']:.3f}")
        rows.append(row)
    text += list_table(f"Port budgets and slack in ns (``make risks``, {layout})",
                       ["ports", "clock", "budget", "timed against", "setup, ss", "hold, ss", "hold, ff"], rows)
    return "\n".join(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--parasitics", required=True, help="folder of sign-off's SPEF files, one for each corner")
    parser.add_argument("--groute", required=True, help="the flow's global-route database")
    parser.add_argument("--congestion", required=True, help="the flow's global-route congestion report")
    parser.add_argument("--out", required=True)
    parser.add_argument("--tool", required=True, help="the layout tool")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--layout", default="this layout", help="how the pasted tables name the layout")
    args = parser.parse_args()
    try:
        args.grade = speed_grade.current()
    except speed_grade.GradeError as error:
        sys.exit(f"risks: {error}")

    if "KIT" not in os.environ:
        sys.exit("risks: KIT, the cell and memory kit folder, is not set")
    for path in (args.def_file, args.groute, args.congestion):
        if not os.path.exists(path):
            sys.exit(f"risks: no {path}")
    spefs = {corner: os.path.join(args.parasitics, f"{name}.spef") for corner, name in CORNERS.items()}
    for corner, path in spefs.items():
        if not os.path.exists(path) or os.path.getmtime(path) < os.path.getmtime(args.def_file):
            sys.exit(f"risks: sign-off's {corner} parasitics {path} are missing or older than the layout")
    os.makedirs(args.out, exist_ok=True)

    jobs = {corner: ("scripts/risks.tcl", corner, {"RISKS_CORNER": corner, "RISKS_DEF": args.def_file,
                                                   "RISKS_SPEF": spefs[corner]}) for corner in CORNERS}
    jobs["congestion"] = ("scripts/risks_congestion.tcl", "congestion", {"RISKS_GROUTE": args.groute})
    with ThreadPoolExecutor(args.jobs) as pool:
        results = dict(zip(jobs, pool.map(lambda job: session(args, *job), jobs.values())))
    corners = {corner: results[corner] for corner in CORNERS}

    text = ["Known risks and integration figures", "===================================", "",
            f"Layout {args.def_file}, sign-off parasitics {args.parasitics},",
            f"global routes {args.groute}. Timed at the {args.grade.label} (clk_core {args.grade.period_ns} ns).", ""]
    figures = []
    for part in (gate_section(corners["ss"]), loop_section(corners["ss"]), line_store_section(corners["ss"], args.grade.period_ns),
                 congestion_section(results["congestion"], args.congestion),
                 integration_section(corners, args.def_file)):
        text += part[0]
        figures += part[1]
    title = f"Figures at the {args.grade.label}"
    text += [title, "-" * len(title), ""]
    text += [f"    {key}  {value:.3f}" if isinstance(value, float) else f"    {key}  {value}" for key, value in figures]
    report = "\n".join(text) + "\n"
    with open(os.path.join(args.out, "risks.txt"), "w") as handle:
        handle.write(report)
    with open(os.path.join(args.out, "integration_tables.rst"), "w") as handle:
        handle.write(integration_tables(corners, args.layout, args.grade))
    print(report, end="")


if __name__ == "__main__":
    main()
