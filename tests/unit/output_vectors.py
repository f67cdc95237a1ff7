#!/usr/bin/env python3
"""Writes the mosaic writer testbench's vectors from the reference model.

Usage: output_vectors.py FOLDER [SEED]

Each lane gets several windows with scaled widths that are not multiples of
four, at 16-byte aligned bases with every offset within a 256-byte block.
The windows of one lane follow each other and the two lanes use separate
regions, so no two windows share a byte.
"""

import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT / "model"))

import dscd_model as model  # noqa: E402

LANES = 2
SCALED_WIDTHS = (1, 2, 3, 5, 6, 7, 21, 63, 85, 86, 87, 171, 256, 341, 427, 638, 640)


def windows(rng, lane):
    base = 0x01000000 * (lane + 1) + 16 * int(rng.integers(0, 16))
    order = list(SCALED_WIDTHS)
    rng.shuffle(order)
    for scaled_width in order:
        h = int(rng.choice((2, 4)))
        v = int(rng.choice((2, 4)))
        width = min(1280, scaled_width * h + int(rng.integers(0, h)))
        height = int(rng.integers(1, 4)) * v - int(rng.integers(0, v))
        decoded = rng.integers(0, 256, (height, width, 3), dtype=np.uint8)
        scaled = model.scale(decoded, h, v)
        line_bytes = 3 * scaled.shape[1]
        stride = (line_bytes + 15) // 16 * 16 + 16 * int(rng.integers(0, 20))
        yield scaled, base, stride
        base += stride * scaled.shape[0] + 16 * int(rng.integers(1, 40))


def main():
    folder = pathlib.Path(sys.argv[1])
    seed = int(sys.argv[2]) if len(sys.argv) > 2 else 1
    rng = np.random.default_rng(seed)
    folder.mkdir(parents=True, exist_ok=True)

    counts = []
    writes = {}
    for lane in range(LANES):
        pixels = []
        bursts = []
        for scaled, base, stride in windows(rng, lane):
            for n, line in enumerate(scaled):
                for k, pixel in enumerate(line):
                    value = int(pixel[0]) | int(pixel[1]) << 8 | int(pixel[2]) << 16
                    last = int(k == len(line) - 1)
                    pixels.append((stride >> 4) << 64 | (base >> 4) << 36 | n << 25 | last << 24 | value)
            for address, beats, strobes in model.line_bursts(scaled, base, stride):
                bursts.append(address << 21 | beats << 16 | strobes)
            writes.update(model.frame_writes(scaled, base, stride))
        (folder / f"pixels_{lane}.hex").write_text("".join(f"{p:021x}\n" for p in pixels))
        (folder / f"bursts_{lane}.hex").write_text("".join(f"{b:014x}\n" for b in bursts))
        counts += [len(pixels), len(bursts)]

    (folder / "bytes.hex").write_text("".join(f"{a:08x}{v:02x}\n" for a, v in sorted(writes.items())))
    counts.append(len(writes))
    (folder / "counts.hex").write_text("".join(f"{c:08x}\n" for c in counts))


if __name__ == "__main__":
    main()
