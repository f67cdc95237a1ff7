"""Stream the routed DEF to GDS with the kit's cell and memory layouts."""

import argparse
import os
import sys

import klayout.db as db

# GDS layer of each LEF layer: drawing, pin and label purposes on metals,
# drawing alone on cuts
METALS = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
CUTS = {"mcon": 67, "via": 68, "via2": 69, "via3": 70, "via4": 71}
PIN_DATATYPE = 16
DRAWING_DATATYPE = 20


def layer_map():
    entries = []
    for name, number in METALS.items():
        entries.append(f"{name}.drawing : {number}/{DRAWING_DATATYPE}")
        entries.append(f"{name}.pin : {number}/{PIN_DATATYPE}")
        entries.append(f"{name}.label : {number}/5")
    for name, number in CUTS.items():
        entries.append(f"{name}.drawing : {number}/44")
    entries.append("OUTLINE : 235/4")
    return db.LayerMap.from_string("\n".join(entries))


def read_options(lef_files):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    # LEF paths would count from the DEF's folder, so they are made absolute
    config.lef_files = [os.path.abspath(path) for path in lef_files]
    config.read_lef_with_def = False
    config.dbu = 0.001
    config.layer_map = layer_map()
    config.create_other_layers = False
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE"
    config.produce_via_geometry = True
    config.via_geometry_suffix = ".drawing"
    config.via_geometry_datatype = 44
    config.produce_routing = True
    config.routing_suffix = ".drawing"
    config.routing_datatype = DRAWING_DATATYPE
    config.produce_special_routing = True
    config.special_routing_suffix = ".drawing"
    config.special_routing_datatype = DRAWING_DATATYPE
    config.produce_pins = True
    config.pins_suffix = ".pin"
    config.pins_datatype = PIN_DATATYPE
    config.produce_lef_pins = False
    config.produce_labels = True
    config.labels_suffix = ".label"
    config.labels_datatype = 5
    config.produce_obstructions = False
    config.produce_blockages = False
    config.produce_regions = False
    config.produce_placement_blockages = False
    # Metal fill is not part of this flow; a DEF that carries some stops
    # the stream below rather than landing on a wrong layer
    config.produce_fills = True
    config.fills_suffix = ".fill"
    config.fills_datatype = 28
    config.via_cellname_prefix = "VIA_"
    return options


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--gds", action="append", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.def_file, read_options(args.lef))
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: no cell {args.top} in {args.def_file}")
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype == 28:
            if not top.shapes(index).is_empty():
                sys.exit(f"gds: the DEF holds metal fill on {info}, which this stream does not map")

    # Cells from the DEF are outlines only; their layouts come from the kit
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for gds in args.gds:
        layout.read(gds)

    # Block pins on datatype 16 are copied to drawing, so that wires that
    # reach them from above connect
    for name, number in METALS.items():
        pin = layout.find_layer(number, PIN_DATATYPE)
        if pin is None:
            continue
        drawing = layout.layer(number, DRAWING_DATATYPE)
        top.shapes(drawing).insert(top.shapes(pin))

    # Only the top cell and what it places go to the stream
    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(args.top).copy_tree(top)
    empty = [cell.name for cell in result.each_cell() if cell.is_empty() and cell.name != args.top]
    if empty:
        sys.exit(f"gds: no layout for {len(empty)} cells, such as {', '.join(sorted(empty)[:5])}")

    # The stream carries no write time, so that a rebuild from the same DEF
    # gives the same bytes and its SHA-256 can stand in the release record
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    result.write(args.out, options)
    print(f"gds: wrote {args.out} with {result.cells()} cells")


if __name__ == "__main__":
    main()
