#!/usr/bin/env python3
"""Makes the slice decoder's unit vectors with the reference model, then builds
and runs tests/unit/slice_decoder_tb.sv on them.

    tests/unit/slice_decoder_vectors.py [--build DIR] [--only NAME] [--keep-going]

Each run is one vector set (pictures in order) with its own seed, output
back-pressure and write gaps. The bench compares every group, under its pixel
mask, with the model's decode of the same chunks.
"""

import argparse
import os
import pathlib
import subprocess
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT / "model"))

import dscd_model as model  # noqa: E402

# Longest prefix run the RTL parses exactly (luma); longer runs only in garbage
PREFIX_LIMIT = 18

SOURCES = [
    "rtl/slice_decoder.sv",
    "rtl/substream_demux.sv",
    "rtl/vlc_unit.sv",
    "rtl/rate_control.sv",
    "rtl/color_history.sv",
    "rtl/reconstruction.sv",
    "rtl/line_window.sv",
    "rtl/inverse_transform.sv",
    "rtl/sram_512x32.sv",
    "rtl/clock_gate.sv",
    "tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v",
    "tb/models/sky130_fd_sc_hd__sdlclkp_4.v",
    "tests/unit/slice_decoder_tb.sv",
]


# Pictures

def noise(rng, width, height):
    return rng.integers(0, 256, (height, width, 3), dtype=np.uint8)


def gradient(rng, width, height):
    x = np.arange(width)[None, :, None]
    y = np.arange(height)[:, None, None]
    slopes = rng.integers(1, 9, 3)[None, None, :]
    offsets = rng.integers(0, 256, 3)[None, None, :]
    return ((x * slopes + y * (slopes + 3) + offsets) % 256).astype(np.uint8)


def palette(rng, width, height, colours=6):
    table = rng.integers(0, 256, (colours, 3))
    runs = rng.integers(0, colours, (height, (width + 2) // 3))
    picks = np.repeat(runs, 3, axis=1)[:, :width]
    return table[picks].astype(np.uint8)


def scattered(rng, width, height, colours=12):
    table = rng.integers(0, 256, (colours, 3))
    return table[rng.integers(0, colours, (height, width))].astype(np.uint8)


def near_palette(rng, width, height, colours=36):
    """Close colours, cheap enough to stay lossless: the first groups bring
    them in order, then pixels draw from all of them."""
    base = rng.integers(60, 180, 3)
    table = base + rng.integers(0, 12, (colours, 3))
    picks = rng.integers(0, colours, (height, width))
    first = min(width, colours)
    picks[0, :first] = np.arange(first)
    return table[picks].astype(np.uint8)


def periodic(rng, width, height):
    period = int(rng.integers(3, 11))
    tile = rng.integers(0, 256, (height, period, 3))
    picture = np.tile(tile, (1, width // period + 1, 1))[:, :width]
    jitter = rng.integers(-2, 3, picture.shape)
    return np.clip(picture + jitter, 0, 255).astype(np.uint8)


def mixed(rng, width, height):
    parts = [gradient, palette, noise, periodic]
    band = max(3, width // len(parts))
    picture = np.zeros((height, width, 3), dtype=np.uint8)
    for index, make in enumerate(parts):
        start = index * band
        end = width if index == len(parts) - 1 else min(width, start + band)
        if start < end:
            picture[:, start:end] = make(rng, end - start, height)
    return picture


PATTERNS = {"noise": noise, "gradient": gradient, "palette": palette,
            "periodic": periodic, "mixed": mixed}


# Model decode that notes prefix runs past the RTL's limit

class CountingReader(model.BitReader):
    longest = 0

    def get_prefix(self):
        start = self.position
        value = super().get_prefix()
        CountingReader.longest = max(CountingReader.longest, self.position - start - 1)
        return value


model.BitReader = CountingReader


class Picture:
    def __init__(self, width, height, target, init_qp, scale, wbase, wstride, chunks, comparable):
        self.width = width
        self.height = height
        self.target = target
        self.init_qp = init_qp
        self.scale = scale
        self.wbase = wbase
        self.wstride = wstride
        self.chunks = chunks
        self.comparable = comparable


def encoded(rng, pattern, width, height, target, init_qp):
    rgb = PATTERNS[pattern](rng, width, height)
    chunks = model.encode_slice(rgb, width, height, target, init_qp)
    return [list(chunk) for chunk in chunks]


def header(y_words, co_words, cg_words, tag):
    return model.make_header(y_words, co_words, cg_words, 0, tag)


def build_picture(rng, width, height, target, init_qp, chunks):
    comparable = True
    lines = []
    modes = {}
    if width:
        decoder = model.SliceDecoder(width, target, init_qp)
        CountingReader.longest = 0
        for chunk in chunks:
            lines.append(decoder.decode_chunk(chunk))
        if CountingReader.longest > PREFIX_LIMIT:
            comparable = False
        for group in decoder.groups_info:
            modes[group["mode"]] = modes.get(group["mode"], 0) + 1
    scale = int(rng.integers(0, 4))
    wbase = int(rng.integers(0, 1 << 28))
    wstride = int(rng.integers(0, 1 << 20))
    picture = Picture(width, height, target, init_qp, scale, wbase, wstride, chunks, comparable)
    picture.lines = lines
    picture.modes = modes
    return picture


# Vector sets

def set_patterns(rng):
    pictures = []
    for pattern, width, height, target, init_qp in [
        ("noise", 96, 4, 24, 4),
        ("gradient", 99, 5, 12, 2),
        ("palette", 60, 6, 24, 6),
        ("periodic", 120, 4, 20, 3),
        ("mixed", 300, 3, 24, 5),
    ]:
        chunks = encoded(rng, pattern, width, height, target, init_qp)
        pictures.append(build_picture(rng, width, height, target, init_qp, chunks))
    return pictures


def set_widths(rng):
    pictures = []
    for width, height in [(3, 3), (4, 4), (5, 2), (7, 5), (10, 3), (14, 2), (100, 3), (101, 2), (1279, 2)]:
        pattern = ["mixed", "noise", "gradient", "palette"][width % 4]
        target = int(rng.integers(12, 40))
        init_qp = int(rng.integers(0, 16))
        chunks = encoded(rng, pattern, width, height, target, init_qp)
        pictures.append(build_picture(rng, width, height, target, init_qp, chunks))
    return pictures


def set_long_lines(rng):
    pictures = []
    for pattern, target in [("mixed", 24), ("noise", 30), ("gradient", 10)]:
        chunks = encoded(rng, pattern, 1280, 3, target, 4)
        pictures.append(build_picture(rng, 1280, 3, target, 4, chunks))
    return pictures


def set_rate(rng):
    pictures = []
    for target, init_qp in [(6, 0), (63, 15), (8, 12), (45, 1)]:
        chunks = encoded(rng, "mixed", 150, 6, target, init_qp)
        pictures.append(build_picture(rng, 150, 6, target, init_qp, chunks))
    return pictures


def set_history(rng):
    """Lossless palettes, so that groups repeat history colours: few colours
    for near indices, many for deep ones and for entries falling out."""
    pictures = []
    for width, height, colours in [(96, 4, 4), (120, 4, 12), (150, 3, 24), (99, 4, 40)]:
        rgb = scattered(rng, width, height, colours)
        chunks = [list(chunk) for chunk in model.encode_slice(rgb, width, height, 63, 0)]
        pictures.append(build_picture(rng, width, height, 63, 0, chunks))
    rgb = palette(rng, 90, 4, 5)
    chunks = [list(chunk) for chunk in model.encode_slice(rgb, 90, 4, 63, 0)]
    pictures.append(build_picture(rng, 90, 4, 63, 0, chunks))
    for width, colours in [(150, 30), (120, 36), (99, 44)]:
        rgb = near_palette(rng, width, 4, colours)
        chunks = [list(chunk) for chunk in model.encode_slice(rgb, width, 4, 63, 0)]
        pictures.append(build_picture(rng, width, 4, 63, 0, chunks))
    return pictures


def set_damaged(rng):
    """Chunks the parser can deliver: cut and zero-filled, empty segments,
    all segments empty, and a picture of random words."""
    pictures = []
    chunks = encoded(rng, "mixed", 90, 6, 24, 5)
    fields = model.parse_header(chunks[1][0])
    cut = 1 + fields["y_words"] + fields["co_words"] // 2
    chunks[1] = (chunks[1][:cut] + [0] * 480)[:len(chunks[1])]
    fields = model.parse_header(chunks[2][0])
    chunks[2] = [header(fields["y_words"], 0, fields["cg_words"], fields["line_tag"])] \
        + chunks[2][1:1 + fields["y_words"]] + chunks[2][1 + fields["y_words"] + fields["co_words"]:]
    chunks[3] = [header(0, 0, 0, 3)]
    pictures.append(build_picture(rng, 90, 6, 24, 5, chunks))

    for attempt in range(2):
        garbage = []
        for line in range(3):
            sizes = [int(value) for value in rng.integers(0, 12, 3)]
            words = [int(value) for value in rng.integers(0, 1 << 32, sum(sizes), dtype=np.uint64)]
            garbage.append([header(sizes[0], sizes[1], sizes[2], line)] + words)
        pictures.append(build_picture(rng, 45, 3, 20, 7, garbage))

    # No width configured: the chunks must still be taken and freed
    empty = [[header(2, 1, 0, line)] + [0xFFFFFFFF, 0x12345678, 0xC0000000] for line in range(2)]
    pictures.append(build_picture(rng, 0, 2, 24, 4, empty))

    # Unread words at the end of every segment must be skipped and freed
    chunks = encoded(rng, "mixed", 72, 3, 24, 5)
    padded = []
    for chunk in chunks:
        fields = model.parse_header(chunk[0])
        lengths = [fields["y_words"], fields["co_words"], fields["cg_words"]]
        extra = [int(value) for value in rng.integers(1, 40, 3)]
        words = []
        start = 1
        for length, more in zip(lengths, extra):
            words += chunk[start:start + length]
            words += [int(value) for value in rng.integers(0, 1 << 32, more, dtype=np.uint64)]
            start += length
        padded.append([header(*[a + b for a, b in zip(lengths, extra)], fields["line_tag"])] + words)
    pictures.append(build_picture(rng, 72, 3, 24, 5, padded))

    # A clean picture after the damage must decode exactly
    chunks = encoded(rng, "palette", 48, 4, 24, 5)
    pictures.append(build_picture(rng, 48, 4, 24, 5, chunks))
    return pictures


def set_reset(rng):
    """A reset while the third line of a picture is still being decoded, then
    pictures from a fresh start."""
    pictures = []
    for pattern, width, height in [("mixed", 150, 6), ("noise", 300, 4)]:
        chunks = encoded(rng, pattern, width, height, 24, 4)
        pictures.append(build_picture(rng, width, height, 24, 4, chunks))
    pictures[-1].reset_after_lines = 3
    for pattern, width, height in [("palette", 60, 4), ("gradient", 100, 3)]:
        chunks = encoded(rng, pattern, width, height, 24, 6)
        pictures.append(build_picture(rng, width, height, 24, 6, chunks))
    return pictures


SETS = {
    "patterns": (set_patterns, 1, 100, 0),
    "widths": (set_widths, 2, 100, 0),
    "long_lines": (set_long_lines, 3, 90, 1),
    "rate": (set_rate, 4, 60, 2),
    "damaged": (set_damaged, 5, 75, 1),
    "history": (set_history, 7, 80, 1),
    "stalls": (set_patterns, 6, 25, 3),
    "reset": (set_reset, 8, 70, 1),
}


def write_vectors(folder, pictures):
    stimulus = []
    expect = []
    section = 0
    for picture in pictures:
        stimulus.append(f"1 {picture.width} {picture.target} {picture.init_qp} {picture.scale} "
                        f"{picture.wbase:07x} {picture.wstride:05x}")
        groups = (picture.width + 2) // 3
        for line, chunk in enumerate(picture.chunks):
            if line == getattr(picture, "reset_after_lines", None):
                stimulus.append("8")
                section += 1
                break
            fields = model.parse_header(chunk[0])
            stimulus.append(f"2 {int(line == 0)} {fields['line_tag']} {fields['y_words']} "
                            f"{fields['co_words']} {fields['cg_words']}")
            payload = chunk[1:]
            stimulus += [f"3 {word:08x}" for word in payload]
            for h in range(groups):
                pixels = picture.lines[line]
                data = 0
                mask = 0
                for i in range(3):
                    x = 3 * h + i
                    if x < picture.width:
                        r, g, b = (int(value) for value in pixels[x])
                        data |= (r | (g << 8) | (b << 16)) << (24 * i)
                        mask |= 1 << i
                last = int(h == groups - 1)
                first = int(line == 0 and h == 0)
                expect.append(f"{section} {line} {mask} {last} {first} {int(picture.comparable)} "
                              f"{picture.scale} {picture.wbase:07x} {picture.wstride:05x} {data:018x}")
    stimulus.append("9")
    (folder / "stimulus.txt").write_text("\n".join(stimulus) + "\n")
    (folder / "expect.txt").write_text("\n".join(expect) + "\n")
    return len(expect)


def build(build_dir):
    command = [
        "verilator", "--binary", "--timing", "--assert", "--build-jobs", "2", "-j", "2",
        "-Wno-fatal", "-Wno-TIMESCALEMOD", "-Wno-PINCONNECTEMPTY",
        "--top-module", "slice_decoder_tb", "-Mdir", str(build_dir / "obj"),
        "-o", "slice_decoder_tb",
    ] + SOURCES
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    (build_dir / "verilator.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        sys.stderr.write(result.stdout + result.stderr)
        raise SystemExit("verilator build failed")
    return build_dir / "obj" / "slice_decoder_tb"


def run_bench(binary, folder, seed, ready_percent, write_gaps):
    result = subprocess.run(
        [str(binary), f"+vectors={folder}", f"+seed={seed}", f"+ready={ready_percent}",
         f"+gaps={write_gaps}"],
        capture_output=True, text=True)
    (folder / "run.log").write_text(result.stdout + result.stderr)
    summary = [line for line in result.stdout.splitlines() if line.startswith("slice_decoder_tb")]
    ok = result.returncode == 0 and any("PASS" in line for line in summary)
    return ok, summary


def main():
    parser = argparse.ArgumentParser()
    default_build = os.environ.get("BUILD_DIR", str(ROOT / "build" / "unit"))
    parser.add_argument("--build", default=str(pathlib.Path(default_build) / "slice_decoder"))
    parser.add_argument("--only")
    parser.add_argument("--keep-going", action="store_true")
    arguments = parser.parse_args()

    build_dir = pathlib.Path(arguments.build)
    build_dir.mkdir(parents=True, exist_ok=True)
    binary = build(build_dir)

    passed = 0
    failed = 0
    for name, (make, seed, ready_percent, write_gaps) in SETS.items():
        if arguments.only and name != arguments.only:
            continue
        folder = build_dir / name
        folder.mkdir(exist_ok=True)
        rng = np.random.default_rng(seed)
        pictures = make(rng)
        groups = write_vectors(folder, pictures)
        modes = {}
        for picture in pictures:
            for mode, count in picture.modes.items():
                modes[mode] = modes.get(mode, 0) + count
        ok, summary = run_bench(binary, folder, seed, ready_percent, write_gaps)
        mode_text = " ".join(f"{mode} {modes.get(mode, 0)}" for mode in ("mmap", "bp", "ich"))
        print(f"{name}: {groups} groups ({mode_text}), {'PASS' if ok else 'FAIL'}"
              + (f" ({summary[-1]})" if summary else ""))
        if ok:
            passed += 1
        else:
            failed += 1
            sys.stdout.write((folder / "run.log").read_text()[-2000:])
            if not arguments.keep_going:
                break

    # The bench must refuse a group that differs from the model in one bit
    if not arguments.only:
        folder = build_dir / "self_check"
        folder.mkdir(exist_ok=True)
        write_vectors(folder, set_patterns(np.random.default_rng(1)))
        lines = (folder / "expect.txt").read_text().splitlines()
        fields = lines[40].split()
        fields[-1] = f"{int(fields[-1], 16) ^ (1 << 30):018x}"
        lines[40] = " ".join(fields)
        (folder / "expect.txt").write_text("\n".join(lines) + "\n")
        ok, _ = run_bench(binary, folder, 1, 100, 0)
        print(f"self_check: a one-bit error in group 40 is {'missed' if ok else 'caught'}")
        if ok:
            failed += 1
        else:
            passed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
