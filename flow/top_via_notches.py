#!/usr/bin/env python3
"""List the notches that two via landing pads of one net leave on a top metal.

The router can place two top-metal vias of one net so close that their
landing pads stand less than the layer's spacing apart, joined only by a
wire narrower than the pads, and its own check does not flag the notches
beside that wire. Each such pair is
printed as a patch that fills the box around both pads:

    net layer x y dx1 dy1 dx2 dy2

with the via at (x, y) and the box relative to it, in DEF units. A pair
whose box a patch of the net already covers is not listed.

usage: top_via_notches.py TECH_LEF DEF [LAYER ...]
"""
import re
import sys


def read_lef(path, layers):
    spacing = {}
    width = {}
    pads = {}
    layer = None
    via = None
    via_layer = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2 and via is None:
            layer = words[1]
        elif words[0] == "SPACING" and layer in layers and layer not in spacing:
            spacing[layer] = float(words[1])
        elif words[0] == "WIDTH" and layer in layers and layer not in width:
            width[layer] = float(words[1])
        elif words[0] == "END" and len(words) == 2 and words[1] == layer:
            layer = None
        elif words[0].upper() == "VIA" and len(words) >= 2:
            via = words[1]
        elif via is not None and words[0] == "LAYER":
            via_layer = words[1].rstrip(";")
        elif via is not None and words[0] == "RECT" and via_layer in layers:
            x1, y1, x2, y2 = (float(value) for value in words[1:5])
            pads.setdefault(via, {})[via_layer] = (x1, y1, x2, y2)
        elif via is not None and words[0] == "END" and len(words) == 2 and words[1] == via:
            via = None
            via_layer = None
    return spacing, width, pads


POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def read_nets(path):
    """Yield each net's name, its via instances and its patches."""
    units = 1000
    in_nets = False
    name = None
    text = []
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        if line.startswith("NETS "):
            in_nets = True
            continue
        if line.startswith("END NETS"):
            break
        if not in_nets:
            continue
        stripped = line.strip()
        if stripped.startswith("- "):
            name = stripped.split()[1]
            text = [stripped]
        else:
            text.append(stripped)
        if stripped.endswith(";") and name is not None:
            vias, patches = parse_routing(" ".join(text))
            yield units, name, vias, patches
            name = None


def parse_routing(text):
    vias = []
    patches = []
    for statement in re.split(r"\+ ROUTED |\+ FIXED |\+ COVER | NEW ", text)[1:]:
        words = statement.split()
        if not words:
            continue
        layer = words[0]
        x = y = None
        rest = statement[len(layer):]
        position = 0
        while True:
            match = POINT.search(rest, position)
            if match is None or rest[position:match.start()].strip():
                break
            if match.group(1) != "*":
                x = int(match.group(1))
            if match.group(2) != "*":
                y = int(match.group(2))
            position = match.end()
        tail = rest[position:].split()
        if not tail or x is None:
            continue
        if tail[0] == "RECT":
            numbers = [int(value) for value in re.findall(r"-?\d+", " ".join(tail[1:6]))[:4]]
            patches.append((layer, x + numbers[0], y + numbers[1], x + numbers[2], y + numbers[3]))
        elif tail[0] not in ("+", ";", "TAPER", "TAPERRULE", "STYLE", "MASK", "VIRTUAL"):
            vias.append((tail[0], x, y))
    return vias, patches


def main():
    if len(sys.argv) < 3:
        print(__doc__.strip().splitlines()[-1], file=sys.stderr)
        return 2
    layers = sys.argv[3:] or ["TopMetal1", "TopMetal2"]
    spacing, width, pads = read_lef(sys.argv[1], set(layers))
    missing = [layer for layer in layers if layer not in spacing or layer not in width]
    if missing or not pads:
        print(f"top_via_notches: no spacing or via pads for {missing or layers} in {sys.argv[1]}", file=sys.stderr)
        return 1
    nets = 0
    found = 0
    for units, name, vias, patches in read_nets(sys.argv[2]):
        nets += 1
        for layer in layers:
            limit = spacing[layer] * units
            wire = width[layer] * units
            boxes = []
            for via, x, y in vias:
                pad = pads.get(via, {}).get(layer)
                if pad:
                    boxes.append((x, y, x + round(pad[0] * units), y + round(pad[1] * units),
                                  x + round(pad[2] * units), y + round(pad[3] * units)))
            for index, first in enumerate(boxes):
                for second in boxes[index + 1:]:
                    x1, y1 = min(first[2], second[2]), min(first[3], second[3])
                    x2, y2 = max(first[4], second[4]), max(first[5], second[5])
                    gap_x = max(first[2], second[2]) - min(first[4], second[4])
                    gap_y = max(first[3], second[3]) - min(first[5], second[5])
                    aligned = (first[2], first[4]) == (second[2], second[4]) or \
                        (first[3], first[5]) == (second[3], second[5])
                    if not aligned or not (0 < max(gap_x, gap_y) < limit) or min(gap_x, gap_y) > 0:
                        continue
                    # a wire at least as wide as the pads fills the gap
                    across = (x2 - x1) if gap_y > 0 else (y2 - y1)
                    if across <= wire:
                        continue
                    if any(patch[0] == layer and patch[1] <= x1 and patch[2] <= y1 and patch[3] >= x2
                           and patch[4] >= y2 for patch in patches):
                        continue
                    found += 1
                    x, y = first[0], first[1]
                    print(f"{name} {layer} {x} {y} {x1 - x} {y1 - y} {x2 - x} {y2 - y}")
    if nets == 0:
        print(f"top_via_notches: no nets read from {sys.argv[2]}", file=sys.stderr)
        return 1
    print(f"top_via_notches: {found} notches between via pads in {nets} nets", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
