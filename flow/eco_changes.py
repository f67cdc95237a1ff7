#!/usr/bin/env python3
"""List the cells and nets that differ between two DEF files of one block."""
import argparse
import fnmatch
import hashlib
import sys


def read_def(path):
    units = 1000
    cells = {}
    nets = {}
    section = None
    with open(path) as handle:
        lines = iter(handle)
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "COMPONENTS":
                section = cells
            elif words[0] == "NETS":
                section = nets
            elif words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "NETS"):
                section = None
            elif section is not None and words[0] == "-":
                text = line if line.rstrip().endswith(";") else line + "".join(until_end(lines))
                if section is cells:
                    fields = text.split()
                    place = fields.index("(") if "(" in fields else None
                    where = (int(fields[place + 1]), int(fields[place + 2]), fields[place + 4]) if place else None
                    cells[fields[1]] = (fields[2], where)
                else:
                    name = text.split()[1]
                    nets[name] = hashlib.sha1(" ".join(text.split()[2:]).encode()).hexdigest()
    return units, cells, nets


def read_lef(paths):
    """Class and area in um2 of every macro in the LEF files."""
    masters = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                    masters[name] = ["", 0.0]
                elif name and words[:1] == ["CLASS"]:
                    masters[name][0] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[:1] == ["SIZE"]:
                    masters[name][1] = float(words[1]) * float(words[3])
                elif name and words[:2] == ["END", name]:
                    name = None
    return masters


def until_end(lines):
    for line in lines:
        yield line
        if line.rstrip().endswith(";"):
            return


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--fill", nargs="*", default=[], help="masters of fill and decap cells, counted only")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files, for the cell area")
    arguments = parser.parse_args()
    masters = read_lef(arguments.lef)

    units, cells_before, nets_before = read_def(arguments.before)
    _, cells_after, nets_after = read_def(arguments.after)

    def is_fill(master):
        return any(fnmatch.fnmatchcase(master, pattern) for pattern in arguments.fill)

    def place(where):
        if where is None:
            return "unplaced"
        return f"{where[0] / units:.3f} {where[1] / units:.3f} {where[2]}"

    added, removed, resized, moved = [], [], [], []
    for name, (master, where) in sorted(cells_after.items()):
        if is_fill(master):
            continue
        if name not in cells_before:
            added.append(f"added {name} {master} at {place(where)}")
            continue
        old_master, old_where = cells_before[name]
        if old_master != master:
            resized.append(f"resized {name} {old_master} to {master} at {place(where)}")
        if old_where != where:
            moved.append(f"moved {name} {master} from {place(old_where)} to {place(where)}")
    for name, (master, where) in sorted(cells_before.items()):
        if name not in cells_after and not is_fill(master):
            removed.append(f"removed {name} {master} from {place(where)}")

    net_lines = []
    for name in sorted(nets_after):
        if name not in nets_before:
            net_lines.append(f"net added {name}")
        elif nets_before[name] != nets_after[name]:
            net_lines.append(f"net rerouted {name}")
    for name in sorted(nets_before):
        if name not in nets_after:
            net_lines.append(f"net removed {name}")

    # Cell area as sign-off counts it: standard cells and diodes, without
    # fill, decap, well taps or macros
    def cell_area(cells):
        area = 0.0
        for master, _ in cells.values():
            if master not in masters:
                sys.exit(f"eco_changes.py: {master} is in no LEF file given")
            kind, size = masters[master]
            if not is_fill(master) and kind in ("CORE", "CORE ANTENNACELL"):
                area += size
        return area

    fill_before = sum(1 for master, _ in cells_before.values() if is_fill(master))
    fill_after = sum(1 for master, _ in cells_after.values() if is_fill(master))
    counts = [
        ("cells_added", len(added)),
        ("cells_removed", len(removed)),
        ("cells_resized", len(resized)),
        ("cells_moved", len(moved)),
        ("nets_added", sum(line.startswith("net added") for line in net_lines)),
        ("nets_removed", sum(line.startswith("net removed") for line in net_lines)),
        ("nets_rerouted", sum(line.startswith("net rerouted") for line in net_lines)),
        ("fill_cells_before", fill_before),
        ("fill_cells_after", fill_after),
        ("cell_area_before_um2", f"{cell_area(cells_before):.1f}"),
        ("cell_area_after_um2", f"{cell_area(cells_after):.1f}"),
    ]
    for key, value in counts:
        print(f"{key} {value}")
    changes = added + removed + resized + moved + net_lines
    if changes:
        print()
        print("\n".join(changes))
    if not cells_after or not nets_after:
        sys.exit(f"eco_changes.py: no cells or nets read from {arguments.after}")


if __name__ == "__main__":
    main()
