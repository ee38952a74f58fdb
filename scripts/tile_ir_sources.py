#!/usr/bin/env python3
# ----------------------------------------------------------------------
# tile_ir_sources.py    Tile IR sources at the top's M8 stacks
# ----------------------------------------------------------------------
"""Print the tile's IR-drop sources as a TOML [power] table.

Usage: tile_ir_sources.py TOP_FLOORPLAN.def TILE.lef > signoff/dms_tile_ir.toml

The top feeds each tile's M5 straps only through via stacks from its M8
straps, where an M8 strap crosses an M5 strap of its own net. Every copy
is mapped into tile coordinates, and the copy whose stacks leave the
longest unfed stretch of M5 is taken: an end stretch fed from one side
counts twice its length, a stretch between two stacks once.
"""

import re
import sys

NETS = ("VDD", "VSS")
TILE_MASTER = "dms_tile"


def def_straps(text, layer):
    """M-layer rectangles of each supply net in a DEF, in um."""
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if section is None:
        sys.exit("tile_ir_sources.py: the top DEF has no SPECIALNETS")
    straps = {net: [] for net in NETS}
    wire = r"(?:ROUTED|NEW) (\w+) (\d+)[^(]*\( (-?\d+) (-?\d+) (?:-?\d+ )?\) \( (\*|-?\d+) (\*|-?\d+)"
    for block in re.split(r"\n\s*- ", section.group(1))[1:]:
        net = block.split()[0]
        if net not in straps:
            continue
        for found, width, x0, y0, x1, y1 in re.findall(wire, block):
            if found != layer:
                continue
            x0, y0 = float(x0), float(y0)
            x1 = x0 if x1 == "*" else float(x1)
            y1 = y0 if y1 == "*" else float(y1)
            half = float(width) / 2
            if x0 == x1:
                box = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
            else:
                box = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
            straps[net].append(tuple(v / units for v in box))
    return units, straps


def tile_copies(text, units):
    """Name, origin and orientation of every tile copy in the top DEF."""
    pattern = rf"- (\S+) {TILE_MASTER} \+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\w+) ;"
    return [(name, float(x) / units, float(y) / units, orient)
            for name, x, y, orient in re.findall(pattern, text)]


def lef_straps(path):
    """Size of the tile and the full-height M5 rectangles of each supply pin."""
    text = open(path).read()
    width, height = (float(v) for v in re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", text).groups())
    straps = {}
    for net in NETS:
        pin = re.search(rf"PIN {net}\b(.*?)END {net}\b", text, re.S)
        if pin is None:
            sys.exit(f"tile_ir_sources.py: {path} has no pin {net}")
        boxes = []
        for layer_block in re.split(r"LAYER ", pin.group(1))[1:]:
            layer = layer_block.split()[0]
            if layer != "M5":
                continue
            for x0, y0, x1, y1 in re.findall(r"RECT\s+([\d.\-]+) ([\d.\-]+) ([\d.\-]+) ([\d.\-]+) ;", layer_block):
                box = tuple(float(v) for v in (x0, y0, x1, y1))
                if box[3] - box[1] > height / 2:
                    boxes.append(box)
        if not boxes:
            sys.exit(f"tile_ir_sources.py: no M5 strap of {net} in {path}")
        straps[net] = sorted(set(boxes))
    return width, height, straps


def to_tile(y, origin_y, height, orient):
    """Top y to tile y; R0 (N) and MX (FS) keep x."""
    if orient == "N":
        return y - origin_y
    if orient == "FS":
        return origin_y + height - y
    sys.exit(f"tile_ir_sources.py: orientation {orient} is not handled")


def stacks_of_copy(copy, width, height, tile_straps, top_straps):
    """Via stack points of one copy in tile coordinates, by net."""
    name, origin_x, origin_y, orient = copy
    points = {net: [] for net in NETS}
    for net in NETS:
        for x0, y0, x1, y1 in tile_straps[net]:
            centre_x = (x0 + x1) / 2
            top_x = origin_x + centre_x
            for sx0, sy0, sx1, sy1 in top_straps[net]:
                if sx1 - sx0 < sy1 - sy0 or not (sx0 <= top_x <= sx1):
                    continue
                local_y = to_tile((sy0 + sy1) / 2, origin_y, height, orient)
                if 0.0 <= local_y <= height:
                    points[net].append((centre_x, local_y))
    return points


def worst_stretch(points, height):
    """Longest unfed M5 stretch, end stretches counted twice."""
    worst = 0.0
    for net, net_points in points.items():
        by_strap = {}
        for x, y in net_points:
            by_strap.setdefault(x, []).append(y)
        for ys in by_strap.values():
            ys.sort()
            worst = max(worst, 2 * ys[0], 2 * (height - ys[-1]))
            for low, high in zip(ys, ys[1:]):
                worst = max(worst, high - low)
    return worst


def main(argv):
    if len(argv) != 3:
        sys.exit("usage: tile_ir_sources.py TOP_FLOORPLAN.def TILE.lef")
    text = open(argv[1]).read()
    units, top_straps = def_straps(text, "M8")
    copies = tile_copies(text, units)
    if not copies:
        sys.exit(f"tile_ir_sources.py: no {TILE_MASTER} copy in {argv[1]}")
    width, height, tile_straps = lef_straps(argv[2])

    ranked = []
    for copy in copies:
        points = stacks_of_copy(copy, width, height, tile_straps, top_straps)
        for net in NETS:
            strap_count = len({x for x, _ in points[net]})
            if strap_count != len(tile_straps[net]):
                sys.exit(f"tile_ir_sources.py: {copy[0]} has {net} stacks on {strap_count} "
                         f"of {len(tile_straps[net])} M5 straps")
        ranked.append((worst_stretch(points, height), copy, points))

    ranked.sort(key=lambda entry: -entry[0])
    stretch, copy, points = ranked[0]
    print("# Generated by scripts/tile_ir_sources.py from the top's floorplan DEF and the")
    print("# tile's LEF; the [power] table. Sources are the top's M8-to-M5 via stacks of the")
    print("# worst-aligned tile copy, in tile coordinates.")
    for entry_stretch, entry_copy, _ in ranked:
        print(f"# {entry_copy[0]:10s} {entry_copy[3]:2s} longest unfed M5 stretch {entry_stretch:6.2f} um")
    print(f"# taken: {copy[0]}")
    print("[power]")
    for net in NETS:
        rows = ",\n".join(f'    ["M5", {x:.3f}, {y:.3f}]' for x, y in sorted(points[net]))
        print(f"sources.{net} = [\n{rows},\n]")


if __name__ == "__main__":
    main(sys.argv)
