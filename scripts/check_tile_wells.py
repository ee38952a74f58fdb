#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_tile_wells.py    Untapped n-wells of the top lie in tiles
# ----------------------------------------------------------------------
"""Exit 1 unless every n-well that the top's lvs run reports untapped is one
of the tiles' own.

Usage: check_tile_wells.py TOP_REPORT.json TOP.def TILE.def

The tiles are hardened, and their n-wells are tapped inside them, which the
tile's own lvs run judges. Each pair of tile rows shares one n-well, so the
top's count must be the number of tiles times half the tile's rows, and
every reported place must lie inside a tile's outline.
"""

import json
import re
import sys

TILE = "dms_tile"


def main(argv):
    if len(argv) != 4:
        sys.exit("usage: check_tile_wells.py TOP_REPORT.json TOP.def TILE.def")
    report = json.load(open(argv[1]))
    items = {item["name"]: item for item in report["checks"]["lvs"]["items"]}
    if "wells" not in items:
        sys.exit("check_tile_wells.py: the report has no lvs wells item")
    text = items["wells"]["text"]
    found = re.match(r"(\d+) n-wells reach no tap", text)
    if found is None:
        sys.exit(f"check_tile_wells.py: unreadable wells item: {text}")
    count = int(found.group(1))
    points = [(float(x), float(y)) for x, y in re.findall(r"(-?[\d.]+),(-?[\d.]+) um", text)]

    top = open(argv[2]).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", top).group(1))
    tile = open(argv[3]).read()
    tile_units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", tile).group(1))
    width, height = (float(v) / tile_units for v in
                     re.search(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", tile).groups())
    rows = len(re.findall(r"^ROW ", tile, re.M))
    placed = re.findall(rf"- (\S+) {TILE} \+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", top)
    if not placed or not rows:
        sys.exit("check_tile_wells.py: no placed tile in the top DEF, or no row in the tile DEF")
    boxes = []
    for name, x, y, orient in placed:
        x, y = float(x) / units, float(y) / units
        w, h = (height, width) if orient in ("E", "W", "FE", "FW") else (width, height)
        boxes.append((name, x, y, x + w, y + h))

    expected = len(boxes) * (rows // 2)
    failures = []
    if count != expected:
        failures.append(f"{count} untapped n-wells, {len(boxes)} tiles x {rows // 2} = {expected} expected")
    for x, y in points:
        if not any(x0 <= x <= x1 and y0 <= y <= y1 for _, x0, y0, x1, y1 in boxes):
            failures.append(f"untapped n-well at {x}, {y} lies outside every tile")
    if not points:
        failures.append("the wells item lists no place")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print(f"PASS {count} untapped n-wells, all the tiles' own ({len(boxes)} x {rows // 2}); "
          f"{len(points)} listed places inside tiles")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
