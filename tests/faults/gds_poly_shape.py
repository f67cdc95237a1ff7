# deliberate test bug: puts a 2 um square of poly in the middle of a GDS's
# top cell, as a base-layer change that a metal-only ECO must never make
import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import gds_xor  # noqa: E402

path = sys.argv[1] if len(sys.argv) > 1 else "build/eco/final.gds"
layers = gds_xor.kit_layers(os.environ.get("PDK_ROOT", "/opt/pdk"))
poly = [key for key, name in layers.items() if name == ("poly", "drawing")]
if len(poly) != 1:
    sys.exit(f"gds_poly_shape: the kit's layer table gives {len(poly)} poly drawing layers")

layout = db.Layout()
layout.read(path)
top = layout.top_cell()
box = top.bbox().center()
top.shapes(layout.layer(*poly[0])).insert(db.DBox(0, 0, 2, 2).moved(box.x * layout.dbu, box.y * layout.dbu))
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(path + ".new", options)
os.replace(path + ".new", path)
print(f"gds_poly_shape: a 2 um poly square on {poly[0][0]}/{poly[0][1]} at ({box.x * layout.dbu:.1f}, "
      f"{box.y * layout.dbu:.1f}) um in {path}")
