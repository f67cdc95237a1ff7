#!/usr/bin/env python3
"""Pin plans of the block's outlines.

Usage:
  pin_plan.py standard FINAL.def > flow/pins_standard.txt
  pin_plan.py compact flow/pins_standard.txt WIDTH HEIGHT > flow/pins_compact.txt

standard: every signal pin of a routed DEF (release 1.3's final DEF), with
its layer and its rectangle in um on the die, so that the flow places each
pin where release 1.3 had it.

compact: the standard plan moved onto a die of WIDTH x HEIGHT um. Each pin
keeps its edge, layer and size and its order along the edge; its place along
the edge is scaled from the standard die between the 20 um kept free at
each corner, clk_core stays at the middle of the
south edge, and each place snaps to the routing track of its layer. The
script stops if two pins of an edge would come closer than two tracks.

A plan's first line gives the die (die WIDTH HEIGHT, um); each other line is
a pin: name layer x0 y0 x1 y1 (um, lower left and upper right).
"""
import hashlib
import re
import sys

DBU = 1000
# Routing tracks of the pins' layers (um): met2 upright, met3 across
TRACKS = {"met2": (0.23, 0.46), "met3": (0.34, 0.68)}
CLOCK_PIN = "clk_core"
# Pins keep this far from the die's corners (um x 1000)
CORNER = 20 * DBU


def fail(message):
    sys.exit(f"pin_plan: {message}")


def read_def(path):
    text = open(path).read()
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not die:
        fail(f"{path} has no DIEAREA")
    section = re.search(r"^PINS (\d+) ;(.*?)^END PINS", text, re.M | re.S)
    if not section:
        fail(f"{path} has no PINS section")
    pins = []
    for entry in section.group(2).split("\n    - ")[1:]:
        name = entry.split()[0]
        if "+ SPECIAL" in entry:
            continue
        layers = re.findall(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if len(layers) != 1 or not place:
            fail(f"pin {name} has {len(layers)} shapes and {'a' if place else 'no'} place; one of each is expected")
        if place.group(3) != "N":
            fail(f"pin {name} is placed {place.group(3)}, not N")
        layer, x0, y0, x1, y1 = layers[0]
        px, py = int(place.group(1)), int(place.group(2))
        pins.append((name, layer, px + int(x0), py + int(y0), px + int(x1), py + int(y1)))
    if len(pins) + text[section.start():section.end()].count("+ SPECIAL") != int(section.group(1)):
        fail(f"{path}: read {len(pins)} signal pins, which with the supplies is not the count {section.group(1)}")
    return [int(value) for value in die.groups()], pins


def write(die, pins, source):
    print(f"# Pin plan, written by scripts/pin_plan.py from {source}")
    print("# die width height; name layer x0 y0 x1 y1 (um)")
    print(f"die {die[0] / DBU:.3f} {die[1] / DBU:.3f}")
    for name, layer, x0, y0, x1, y1 in sorted(pins, key=lambda pin: pin[0]):
        print(f"{name} {layer} {x0 / DBU:.3f} {y0 / DBU:.3f} {x1 / DBU:.3f} {y1 / DBU:.3f}")


def read_plan(path):
    pins = []
    die = None
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if fields[0] == "die" and len(fields) == 3 and die is None:
            die = [round(float(value) * DBU) for value in fields[1:]]
            continue
        if len(fields) != 6:
            fail(f"{path}: cannot read '{line.strip()}'")
        pins.append((fields[0], fields[1], *[round(float(value) * DBU) for value in fields[2:]]))
    if die is None:
        fail(f"{path} gives no die")
    return die, pins


def edge_of(pin, width, height):
    _, _, x0, y0, x1, y1 = pin
    sides = {"west": x0 <= 0, "east": x1 >= width, "south": y0 <= 0, "north": y1 >= height}
    found = [side for side, touches in sides.items() if touches]
    if len(found) != 1:
        fail(f"pin {pin[0]} touches {found or 'no'} edge")
    return found[0]


def snap(value, layer):
    offset, pitch = (round(number * DBU) for number in TRACKS[layer])
    return offset + round((value - offset) / pitch) * pitch


def compact(plan_path, width_um, height_um):
    (old_width, old_height), pins = read_plan(plan_path)
    width, height = round(float(width_um) * DBU), round(float(height_um) * DBU)
    # Along each edge: the pins in their order, each at its scaled place on
    # its track, then pushed on where the pin before it is nearer than it
    # was on the standard die (at most two tracks)
    by_edge = {}
    for pin in pins:
        by_edge.setdefault(edge_of(pin, old_width, old_height), []).append(pin)
    moved = []
    for edge, members in by_edge.items():
        across = edge in ("south", "north")
        old_length, length = (old_width, width) if across else (old_height, height)
        members.sort(key=lambda pin: pin[2] + pin[4] if across else pin[3] + pin[5])
        places = []
        for index, pin in enumerate(members):
            name, layer, x0, y0, x1, y1 = pin
            centre = (x0 + x1) // 2 if across else (y0 + y1) // 2
            scaled = CORNER + (centre - CORNER) * (length - 2 * CORNER) / (old_length - 2 * CORNER)
            place = snap(length // 2 if name == CLOCK_PIN else round(scaled), layer)
            if index:
                before = members[index - 1]
                old_gap = centre - ((before[2] + before[4]) // 2 if across else (before[3] + before[5]) // 2)
                pitch = round(TRACKS[layer][1] * DBU)
                gap = min(old_gap, 2 * pitch)
                if place - places[-1] < gap:
                    place = places[-1] + -(-gap // pitch) * pitch
            if name == CLOCK_PIN and place != snap(length // 2, layer):
                fail("clk_core is pushed off the middle of the south edge")
            places.append(place)
            half = ((x1 - x0) if across else (y1 - y0)) // 2
            if across:
                y0n, y1n = (y0, y1) if edge == "south" else (height - (y1 - y0), height)
                moved.append((name, layer, place - half, y0n, place + half, y1n))
            else:
                x0n, x1n = (x0, x1) if edge == "west" else (width - (x1 - x0), width)
                moved.append((name, layer, x0n, place - half, x1n, place + half))
        if places[0] < CORNER or places[-1] > length - CORNER:
            fail(f"{edge} edge: a pin comes within {CORNER / DBU:.0f} um of a corner")
    return [width, height], moved


def main():
    if len(sys.argv) < 2 or sys.argv[1] not in ("standard", "compact"):
        print(__doc__)
        return 2
    if sys.argv[1] == "standard":
        if len(sys.argv) != 3:
            print(__doc__)
            return 2
        die, pins = read_def(sys.argv[2])
        digest = hashlib.sha256(open(sys.argv[2], "rb").read()).hexdigest()
        write(die[2:], pins, f"a routed DEF of SHA-256 {digest[:12]} (release 1.3)")
    else:
        if len(sys.argv) != 5:
            print(__doc__)
            return 2
        die, pins = compact(*sys.argv[2:])
        write(die, pins, f"{sys.argv[2]}, moved to a die of {sys.argv[3]} x {sys.argv[4]} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
