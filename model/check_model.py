#!/usr/bin/env python3
"""Round trip of the codec model on synthetic pictures, and one check that a damaged stream is caught."""

import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import dscd_model as model  # noqa: E402


def pictures(width, height, rng):
    yield "noise", rng.integers(0, 256, (height, width, 3), dtype=np.uint8)

    ramp = np.zeros((height, width, 3), dtype=np.uint8)
    ramp[..., 0] = np.arange(width) * 255 // max(width - 1, 1)
    ramp[..., 1] = (np.arange(height) * 40 % 256)[:, None]
    ramp[..., 2] = 128
    yield "gradient", ramp

    flat = np.full((height, width, 3), (10, 200, 30), dtype=np.uint8)
    flat[:, width // 2:] = (250, 250, 250)
    yield "flat", flat

    tile = rng.integers(0, 256, (1, 7, 3), dtype=np.uint8)
    yield "repeat", np.tile(tile, (height, width // 7 + 1, 1))[:, :width]


def main():
    rng = np.random.default_rng(7)
    count = 0
    for width, height in ((3, 2), (4, 3), (5, 1), (97, 4), (100, 6), (1280, 3)):
        for name, rgb in pictures(width, height, rng):
            # A 1280-pixel line at 60 bits per group would pass the 480-word limit
            settings = ((24, 4), (8, 12)) if width > 480 else ((24, 4), (8, 12), (60, 0))
            for target, init_qp in settings:
                model.encode_checked(rgb, width, height, target, init_qp)
                count += 1

    # Lossless while qp stays at 0
    rgb = (120 + np.arange(40)[None, :, None] // 8 + np.arange(4)[:, None, None] + np.array([0, 1, 2])).astype(np.uint8)
    _, decoded = model.encode_checked(rgb, 40, 4, 63, 0)
    if not np.array_equal(decoded, rgb):
        raise AssertionError("qp 0 is not lossless")

    # A flipped bit must change the decode
    chunks, reference = model._encode(rgb, 40, 4, 24, 4, 0, 0)
    chunks[1][3] ^= 1 << 20
    damaged, _ = model.decode_chunks(chunks, 40, 4, 24, 4)
    if np.array_equal(damaged, reference):
        raise AssertionError("a damaged stream decoded like the original")

    print(f"model round trip passed on {count} pictures")


if __name__ == "__main__":
    main()
