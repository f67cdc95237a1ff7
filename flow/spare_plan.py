#!/usr/bin/env python3
"""Places of the spare groups over the legal standard-cell area.

Usage: spare_plan.py FLOORPLAN.def MACRO.lef GROUPS EDGE_CHANNEL OUT
Writes one line a group: name, column, row, x and y in um.
"""
import math
import os
import sys

import numpy

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
import spare_geometry  # noqa: E402

RELAXATION_ROUNDS = 60
OFFSET_STEPS = 8


def nearest(samples, x, y):
    return samples[numpy.hypot(samples[:, 0] - x, samples[:, 1] - y).argmin()]


def main():
    floorplan_path, lef_path, groups, edge_channel, out_path = sys.argv[1:]
    groups = int(groups)
    floorplan = spare_geometry.Floorplan(floorplan_path, float(edge_channel))
    floorplan.set_macro_size(*spare_geometry.read_macro_size(lef_path))
    area = floorplan.legal_area()
    spacing = spare_geometry.pitch(area, groups)
    samples = numpy.array(floorplan.samples())
    legal = {(int(x // spare_geometry.SAMPLE_STEP), round(y, 2)) for x, y in samples}
    row_middles = numpy.unique(samples[:, 1])

    def is_legal(x, y):
        middle = row_middles[numpy.abs(row_middles - y).argmin()]
        return abs(middle - y) <= spare_geometry.ROW_HEIGHT / 2 and (int(x // spare_geometry.SAMPLE_STEP), round(middle, 2)) in legal

    # Two fixed groups on the band face of each edge line store, at a
    # quarter and three quarters of its width, for its write pipeline
    width, _ = floorplan.macro_size
    anchors = [nearest(samples, x + width * share, face) for _, x, face in floorplan.edge_stores() for share in (0.25, 0.75)]

    # Seeds on the square lattice, offsets whose count lands nearest first
    core_left, core_bottom, core_right, core_top = floorplan.core
    lattices = []
    for step_x in range(OFFSET_STEPS):
        for step_y in range(OFFSET_STEPS):
            lattices.append([(x, y)
                             for y in numpy.arange(core_bottom + spacing * step_y / OFFSET_STEPS, core_top, spacing)
                             for x in numpy.arange(core_left + spacing * step_x / OFFSET_STEPS, core_right, spacing)
                             if is_legal(x, y)])
    lattices.sort(key=lambda points: abs(len(points) - groups))
    anchors = numpy.array(anchors)

    # Centroidal relaxation over the legal area, anchors held. Where a legal
    # site is left past the open-area bar, as a narrow strip can be, the next
    # offset is tried, and the best cover is kept.
    bar = spare_geometry.open_bar(spacing)
    best = None
    for points in lattices:
        if best is not None and abs(len(points) - groups) > abs(len(lattices[0]) - groups):
            break
        seeds = numpy.array(points)
        clearance = numpy.sqrt(((seeds[:, None, :] - anchors[None, :, :]) ** 2).sum(-1)).min(1)
        seeds = seeds[numpy.sort(numpy.argsort(-clearance, kind="stable")[:groups - len(anchors)])]
        centres = numpy.vstack([anchors, seeds])
        for _ in range(RELAXATION_ROUNDS):
            owner = ((samples[:, None, :] - centres[None, :, :]) ** 2).sum(-1).argmin(1)
            for index in range(len(anchors), len(centres)):
                members = samples[owner == index]
                if len(members):
                    centres[index] = members.mean(0)
        centres = numpy.array([nearest(samples, x, y) for x, y in centres])
        farthest = numpy.sqrt(((samples[:, None, :] - centres[None, :, :]) ** 2).sum(-1)).min(1).max()
        if best is None or farthest < best[0]:
            best = (farthest, centres)
        if farthest <= bar:
            break
    centres = best[1]

    # Names by lattice cell, the next free column on a clash
    taken = set()
    lines = []
    for x, y in sorted(centres.tolist(), key=lambda point: (point[1], point[0])):
        column = int((x - core_left) // spacing)
        row = int((y - core_bottom) // spacing)
        while (column, row) in taken:
            column += 1
        taken.add((column, row))
        lines.append(f"spare_{column}_{row} {column} {row} {x:.2f} {y:.2f}")

    reach = numpy.sqrt(((samples[:, None, :] - centres[None, :, :]) ** 2).sum(-1)).min(1)
    with open(out_path, "w") as out:
        out.write(f"# legal_area_um2 {area:.0f} pitch_um {spacing:.2f} groups {len(centres)} farthest_site_um {reach.max():.1f}\n")
        out.write("\n".join(lines) + "\n")
    print(f"Spare plan: legal area {area / 1e6:.3f} mm2, pitch {spacing:.1f} um, {len(centres)} groups, "
          f"{len(anchors)} at line stores, farthest legal site {reach.max():.1f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
