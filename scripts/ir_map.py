#!/usr/bin/env python3
# ----------------------------------------------------------------------
# ir_map.py    Static IR drop map of one rail as a picture
# ----------------------------------------------------------------------
"""Usage: ir_map.py VOLTAGE_CSV SUPPLY_V LIMIT_PERCENT OUT.png [BIN_UM]

Reads the per-instance voltages that the sign-off's ir check writes
(NET.voltage.csv) and paints the worst drop of each square bin: white at
none, yellow at half the limit, red at the limit and dark red beyond it.
Bins without a cell (macros, blocked area) are grey. The drop of a
ground rail is its voltage, that of a supply rail the supply less it.
"""

import csv
import pathlib
import struct
import sys
import zlib

import numpy


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height - 1, -1, -1))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
    pathlib.Path(path).write_bytes(png)


def heat(ratio):
    ratio = numpy.clip(ratio, 0.0, None)
    colour = numpy.zeros(ratio.shape + (3,), dtype=numpy.uint8)
    low = ratio <= 0.5
    mid = (ratio > 0.5) & (ratio <= 1.0)
    high = ratio > 1.0
    colour[low] = numpy.stack([numpy.full(low.sum(), 255), numpy.full(low.sum(), 255),
                               (255 * (1 - ratio[low] / 0.5)).astype(int)], axis=1)
    colour[mid] = numpy.stack([numpy.full(mid.sum(), 255), (255 * (1 - (ratio[mid] - 0.5) / 0.5)).astype(int),
                               numpy.zeros(mid.sum(), dtype=int)], axis=1)
    colour[high] = (128, 0, 0)
    return colour


def main(argv):
    if len(argv) not in (5, 6):
        sys.exit(__doc__)
    source, supply, limit, out = argv[1], float(argv[2]), float(argv[3]), argv[4]
    scale = 1.0 / (float(argv[5]) if len(argv) == 6 else 1.0)

    points = []
    with open(source, newline="") as handle:
        for number, row in enumerate(csv.DictReader(handle), start=2):
            try:
                points.append((row["Terminal"], float(row["X location"]), float(row["Y location"]),
                               float(row["Voltage"])))
            except (KeyError, TypeError, ValueError):
                sys.exit(f"ir_map.py: {source} line {number} cannot be read")
    if not points:
        sys.exit(f"ir_map.py: {source} holds no voltage")

    ground = points[0][0].upper().startswith(("VSS", "GND"))
    xs = numpy.array([p[1] for p in points])
    ys = numpy.array([p[2] for p in points])
    volts = numpy.array([p[3] for p in points])
    drop = volts if ground else supply - volts
    percent = 100.0 * drop / supply

    width = int(numpy.ceil(xs.max() * scale)) + 2
    height = int(numpy.ceil(ys.max() * scale)) + 2
    worst = numpy.full((height, width), -1.0)
    numpy.maximum.at(worst, ((ys * scale).astype(int), (xs * scale).astype(int)), percent)

    image = numpy.full((height, width, 3), 200, dtype=numpy.uint8)
    painted = worst >= 0
    image[painted] = heat(worst[painted] / limit)
    zoom = max(1, int(numpy.ceil(600 / max(width, height))))
    image = numpy.repeat(numpy.repeat(image, zoom, axis=0), zoom, axis=1)
    write_png(out, image)
    print(f"{pathlib.Path(source).name}: worst drop {percent.max():.3f}% of {supply} V "
          f"over {len(points)} cells, limit {limit}%")


if __name__ == "__main__":
    main(sys.argv)
