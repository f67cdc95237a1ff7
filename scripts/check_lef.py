#!/usr/bin/env python3
"""The LEF abstract against the final DEF: size, pins, their direction, use,
layers and shapes, supply pins on met5, and no pin shape buried under an
obstruction of its layer."""

import argparse
import sys

from layout_shapes import ParseError, format_units, read_def, read_lef, subtract_all

SUPPLY_LAYER = "met5"


def shape_text(shape):
    layer, rect = shape
    return f"{layer} ({' '.join(format_units(value) for value in rect)})"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("def_file", metavar="def")
    args = parser.parse_args()

    try:
        macro, size, lef_pins, obstructions = read_lef(args.lef)
        die, def_pins = read_def(args.def_file)
    except (ParseError, OSError) as error:
        sys.exit(f"lef check: {error}")

    faults = []
    die_size = (die[2] - die[0], die[3] - die[1])
    if size != die_size:
        faults.append(f"size {format_units(size[0])} x {format_units(size[1])}, "
                      f"die {format_units(die_size[0])} x {format_units(die_size[1])}")
    for name in sorted(set(def_pins) - set(lef_pins)):
        faults.append(f"{name}: in the DEF only")
    for name in sorted(set(lef_pins) - set(def_pins)):
        faults.append(f"{name}: in the LEF only")

    shapes = 0
    for name in sorted(set(lef_pins) & set(def_pins)):
        lef_pin = lef_pins[name]
        def_pin = def_pins[name]
        for key in ("direction", "use"):
            if lef_pin[key] != def_pin[key]:
                faults.append(f"{name}: {key} {lef_pin[key]} in the LEF, {def_pin[key]} in the DEF")
        placed = sorted((layer, (x1 - die[0], y1 - die[1], x2 - die[0], y2 - die[1]))
                        for layer, (x1, y1, x2, y2) in def_pin["shapes"])
        drawn = sorted(lef_pin["shapes"])
        if placed != drawn:
            missing = [shape_text(shape) for shape in placed if shape not in drawn]
            extra = [shape_text(shape) for shape in drawn if shape not in placed]
            faults.append(f"{name}: shapes differ (DEF only: {', '.join(missing) or 'none'}; "
                          f"LEF only: {', '.join(extra) or 'none'})")
        if lef_pin["use"] in ("POWER", "GROUND"):
            layers = sorted({layer for layer, _ in drawn} - {SUPPLY_LAYER})
            if layers or not drawn:
                faults.append(f"{name}: supply pin on {', '.join(layers) or 'no layer'}, not only {SUPPLY_LAYER}")
        for layer, rect in drawn:
            shapes += 1
            if not subtract_all([rect], obstructions.get(layer, [])):
                faults.append(f"{name}: {shape_text((layer, rect))} lies under an obstruction")

    for fault in faults:
        print(f"FAIL {fault}")
    print(f"{macro}: {len(lef_pins)} pins, {shapes} shapes, size {format_units(size[0])} x {format_units(size[1])} um, "
          f"obstructions on {len(obstructions)} layers; {len(faults)} faults")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
