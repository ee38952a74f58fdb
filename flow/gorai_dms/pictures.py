#!/usr/bin/env python3
# ----------------------------------------------------------------------
# pictures.py    Placement and M6 congestion pictures of the top
# ----------------------------------------------------------------------
"""Usage: pictures.py REPORTS_DIR [STAGE]

Reads STAGE_layout.csv and STAGE_gcells.csv from REPORTS_DIR and writes
STAGE_placement.png and STAGE_congestion_M6.png beside them. STAGE is
4_groute unless given.
The PNG files are written with zlib alone, because the GUI's image export
needs a display.
"""

import csv
import pathlib
import struct
import sys
import zlib

import numpy

SCALE = 4  # pixels per um

COLOURS = {
    "die": (250, 250, 250),
    "blocked": (225, 225, 225),
    "sram": (120, 140, 170),
    "tile": (175, 175, 175),
    "fence_hub": (214, 234, 248),
    "fence_west_stage": (252, 228, 214),
    "fence_collector": (226, 240, 217),
    "strip": (255, 242, 204),
    "cell_hub": (31, 119, 180),
    "cell_west_stage": (214, 39, 40),
    "cell_collector": (44, 160, 44),
    "cell": (148, 103, 189),
    "outline": (40, 40, 40),
}


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height - 1, -1, -1))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
    path.write_bytes(png)


def pixels(box):
    x0, y0, x1, y1 = box
    return (int(round(x0 * SCALE)), int(round(y0 * SCALE)),
            max(int(round(x1 * SCALE)), int(round(x0 * SCALE)) + 1),
            max(int(round(y1 * SCALE)), int(round(y0 * SCALE)) + 1))


def fill(image, box, colour):
    x0, y0, x1, y1 = pixels(box)
    image[max(y0, 0):y1, max(x0, 0):x1] = colour


def outline(image, box, colour, width=1):
    x0, y0, x1, y1 = pixels(box)
    image[y0:y0 + width, x0:x1] = colour
    image[y1 - width:y1, x0:x1] = colour
    image[y0:y1, x0:x0 + width] = colour
    image[y0:y1, x1 - width:x1] = colour


def read_layout(path):
    rows = list(csv.DictReader(open(path)))
    for row in rows:
        row["box"] = tuple(float(row[k]) for k in ("x0", "y0", "x1", "y1"))
    return rows


def canvas(die):
    width = int(round(die[2] * SCALE)) + 1
    height = int(round(die[3] * SCALE)) + 1
    image = numpy.zeros((height, width, 3), dtype=numpy.uint8)
    image[:, :] = COLOURS["blocked"]
    return image


def draw_macros(image, layout):
    for row in layout:
        if row["kind"] == "macro":
            is_tile = row["name"].startswith("u_tile_")
            fill(image, row["box"], COLOURS["tile" if is_tile else "sram"])
            outline(image, row["box"], COLOURS["outline"])


def placement_picture(layout, out):
    die = next(row["box"] for row in layout if row["kind"] == "die")
    image = canvas(die)
    for row in layout:
        if row["kind"] == "fence":
            fill(image, row["box"], COLOURS["fence_" + row["name"]])
        elif row["kind"] == "strip":
            fill(image, row["box"], COLOURS["strip"])
    draw_macros(image, layout)
    for row in layout:
        if row["kind"].startswith("cell"):
            fill(image, row["box"], COLOURS.get(row["kind"], COLOURS["cell"]))
    outline(image, die, COLOURS["outline"], 2)
    write_png(out, image)


def heat(ratio):
    """White at 0, yellow at 0.5, red at 1.0 and dark red above."""
    ratio = max(0.0, ratio)
    if ratio <= 0.5:
        t = ratio / 0.5
        return (255, 255, int(255 * (1 - t)))
    if ratio <= 1.0:
        t = (ratio - 0.5) / 0.5
        return (255, int(255 * (1 - t)), 0)
    return (128, 0, 0)


def congestion_picture(layout, gcells, layer, out):
    die = next(row["box"] for row in layout if row["kind"] == "die")
    image = canvas(die)
    image[:, :] = (255, 255, 255)
    for row in gcells:
        if row["layer"] != layer:
            continue
        capacity = float(row["capacity"])
        usage = float(row["usage"])
        box = tuple(float(row[k]) for k in ("x0", "y0", "x1", "y1"))
        colour = heat(usage / capacity) if capacity else ((128, 0, 0) if usage else (200, 200, 200))
        fill(image, box, colour)
    for row in layout:
        if row["kind"] == "macro":
            outline(image, row["box"], COLOURS["outline"])
    outline(image, die, COLOURS["outline"], 2)
    write_png(out, image)


def main(argv):
    if len(argv) not in (2, 3):
        sys.exit("usage: pictures.py REPORTS_DIR")
    reports = pathlib.Path(argv[1])
    stage = argv[2] if len(argv) > 2 else "4_groute"
    layout = read_layout(reports / f"{stage}_layout.csv")
    gcells = list(csv.DictReader(open(reports / f"{stage}_gcells.csv")))
    placement_picture(layout, reports / f"{stage}_placement.png")
    congestion_picture(layout, gcells, "M6", reports / f"{stage}_congestion_M6.png")


if __name__ == "__main__":
    main(sys.argv)
