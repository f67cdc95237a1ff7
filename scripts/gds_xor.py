#!/usr/bin/env python3
"""Layer-by-layer XOR of the frozen layout's GDS and the changed block's, held to the metal-only rule"""

import argparse
import os
import re
import sys
import time

import klayout.db as db

TOP = "dscd"
LAYER_TABLE = "sky130A/libs.tech/klayout/tech/sky130A.lyp"
CELL_LEF = "sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef"
LAYER_NAME = re.compile(r"<name>\s*([A-Za-z0-9_]+)(?:\.([A-Za-z0-9_]+))? - (\d+)/(\d+)\s*</name>")

# What a metal-only change may touch, by the kit's layer names. Every layer
# that is not named here (front end, implants, markers, li1) is frozen.
ROUTING = {"met1", "via", "met2", "via2", "met3", "via3", "met4"}
CONTACT = "mcon"
GRID_TOP = {"via4", "met5"}


def kit_layers(pdk):
    """(layer, datatype) to (name, purpose) from the kit's KLayout layer
    properties of sky130A"""
    path = os.path.join(pdk, LAYER_TABLE)
    layers = {}
    with open(path) as handle:
        for match in LAYER_NAME.finditer(handle.read()):
            name, purpose, number, datatype = match.groups()
            layers.setdefault((int(number), int(datatype)), (name, purpose or ""))
    if not layers:
        raise ValueError(f"no layers read from {path}")
    return layers


def rule_of(name):
    if name in ROUTING:
        return "routing"
    if name == CONTACT:
        return "contact"
    if name in GRID_TOP:
        return "grid top"
    return "frozen"


def read_gds(path):
    if not os.path.isfile(path):
        raise ValueError(f"no GDS {path}")
    layout = db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [TOP]:
        raise ValueError(f"{path} has top cells {' '.join(tops) or 'none'}, not {TOP} alone")
    return layout


def cell_sizes(path):
    sizes = {}
    name = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif name and words[:1] == ["SIZE"]:
                sizes[name] = (float(words[1]), float(words[3]))
            elif words[:1] == ["END"] and words[1:] == [name]:
                name = None
    if not sizes:
        raise ValueError(f"no cell sizes in {path}")
    return sizes


def def_places(path, names):
    """Master, origin in um and orientation of the named components of a DEF"""
    places = {}
    units = None
    statement = ""
    inside = False
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                units = float(stripped.split()[3])
            elif stripped.startswith("COMPONENTS "):
                inside = True
            elif stripped == "END COMPONENTS":
                break
            elif inside:
                statement += " " + stripped
                if not stripped.endswith(";"):
                    continue
                words = statement.split()
                statement = ""
                name = words[1].replace("\\", "")
                if name not in names:
                    continue
                for index, word in enumerate(words):
                    if word in ("PLACED", "FIXED") and words[index + 1] == "(":
                        places[name] = (words[2], float(words[index + 2]), float(words[index + 3]), words[index + 5])
    if units is None:
        raise ValueError(f"{path} has no UNITS line")
    return {name: (master, x / units, y / units, orient) for name, (master, x, y, orient) in places.items()}


def outlines(def_path, list_path, lef_path, dbu):
    """Placed outlines of the reconnected cells, as one region"""
    if not os.path.isfile(list_path):
        raise ValueError(f"no list of reconnected cells {list_path}")
    names = set()
    for number, line in enumerate(open(list_path), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 1:
            raise ValueError(f"{list_path} line {number} is not one name: {line.strip()}")
        names.add(words[0].replace("\\", ""))
    if not names:
        raise ValueError(f"{list_path} lists no cell")
    if not os.path.isfile(def_path):
        raise ValueError(f"no DEF {def_path}")
    places = def_places(def_path, names)
    missing = sorted(names - set(places))
    if missing:
        raise ValueError(f"{len(missing)} reconnected cells are not placed in {def_path}, such as {missing[0]}")
    sizes = cell_sizes(lef_path)
    region = db.Region()
    for name, (master, x, y, orient) in places.items():
        if master not in sizes:
            raise ValueError(f"reconnected cell {name} is {master}, which is not in {lef_path}")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        region.insert(db.DBox(x, y, x + width, y + height).to_itype(dbu))
    return region, len(places)


def label_changes(frozen, changed, frozen_index, changed_index):
    """Labels that differ, cell by cell, on one layer. The cells are
    compared by name, so a label is counted where it is defined."""
    count = 0
    names = {cell.name for cell in frozen.each_cell()} | {cell.name for cell in changed.each_cell()}
    for name in names:
        texts = []
        for layout, index in ((frozen, frozen_index), (changed, changed_index)):
            cell = layout.cell(name)
            found = set()
            if cell is not None and index is not None:
                for shape in cell.shapes(index).each(db.Shapes.STexts):
                    text = shape.text
                    found.add((text.string, text.trans.disp.x, text.trans.disp.y, text.trans.rot, text.trans.is_mirror()))
            texts.append(found)
        count += len(texts[0] ^ texts[1])
    return count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frozen", required=True, help="GDS of the frozen layout")
    parser.add_argument("--changed", required=True, help="GDS of the changed block")
    parser.add_argument("--def", dest="def_file", help="DEF of the changed block, for the reconnected cells' places")
    parser.add_argument("--reconnected", help="list of the cells whose pins the change reconnected")
    args = parser.parse_args()
    start = time.time()
    pdk = os.environ.get("PDK_ROOT", "/opt/pdk")

    def stop(message):
        print(f"GDS XOR FAIL: {message}")
        sys.exit(1)

    if bool(args.def_file) != bool(args.reconnected):
        stop("--def and --reconnected go together")
    try:
        names = kit_layers(pdk)
        frozen = read_gds(args.frozen)
        changed = read_gds(args.changed)
        if frozen.dbu != changed.dbu:
            raise ValueError(f"database units {frozen.dbu} and {changed.dbu} differ")
        if args.reconnected:
            allowed, reconnected = outlines(args.def_file, args.reconnected, os.path.join(pdk, CELL_LEF), changed.dbu)
        else:
            allowed, reconnected = db.Region(), 0
    except (OSError, RuntimeError, ValueError) as error:
        stop(str(error))
    if os.path.realpath(args.frozen) == os.path.realpath(args.changed):
        print(f"note: {args.changed} is the frozen layout itself")
    print(f"frozen {args.frozen}, changed {args.changed}, {reconnected} reconnected cells "
          f"where mcon may change, read in {time.time() - start:.0f} s")

    # Deep mode keeps the cells' hierarchy, so the standard cells are
    # compared once per master and not at each of their placements
    store = db.DeepShapeStore()
    keys = sorted({(info.layer, info.datatype) for layout in (frozen, changed)
                   for info in (layout.get_info(index) for index in layout.layer_indexes())})
    rows = []
    faults = []
    for number, datatype in keys:
        name, purpose = names.get((number, datatype), (None, None))
        label = f"{name}.{purpose}" if purpose else (name or "not in the kit's table")
        rule = rule_of(name) if name else "frozen"
        try:
            frozen_index = frozen.find_layer(number, datatype)
            changed_index = changed.find_layer(number, datatype)
            regions = []
            for layout, index in ((frozen, frozen_index), (changed, changed_index)):
                if index is None:
                    regions.append(db.Region())
                else:
                    regions.append(db.Region(layout.top_cell().begin_shapes_rec(index), store))
            shapes = regions[0].count()
            difference = db.Region()
            difference.insert((regions[0] ^ regions[1]).flatten())
            difference.merge()
            labels = label_changes(frozen, changed, frozen_index, changed_index)
        except RuntimeError as error:
            stop(f"layer {number}/{datatype} ({label}) could not be read: {error}")
        changes = difference.count()
        area = difference.area() * frozen.dbu ** 2
        fault = None
        if rule == "contact":
            outside = difference.not_inside(allowed).count()
            if outside or labels:
                fault = f"{label} {number}/{datatype} changed outside the reconnected cells ({outside} shapes, {labels} labels)"
        elif rule != "routing" and (changes or labels):
            fault = f"{label} {number}/{datatype} changed ({changes} shapes, {area:.3f} um2, {labels} labels)"
        if fault:
            faults.append(fault)
        rows.append((f"{number}/{datatype}", label, rule, str(shapes), str(changes), f"{area:.3f}", str(labels),
                     "FAIL" if fault else ""))
        print(f"  {number}/{datatype} {label}: {changes} shapes changed ({time.time() - start:.0f} s)", flush=True)

    header = ("layer", "name", "rule", "shapes (frozen)", "shapes changed", "area changed (um2)", "labels changed", "")
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    print()
    for row in [header, tuple("-" * width for width in widths)] + rows:
        print("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
    print()
    print(f"{len(rows)} layers compared in {time.time() - start:.0f} s")
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        print(f"GDS XOR FAIL: {'; '.join(faults)}")
        return 1
    changed_layers = [row[1] for row in rows if row[4] != "0"]
    print(f"GDS XOR PASS: {len(changed_layers)} layers changed ({', '.join(changed_layers) or 'none'}), "
          f"none below mcon or on via4 and met5, mcon only in the reconnected cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
