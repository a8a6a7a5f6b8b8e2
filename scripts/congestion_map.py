#!/usr/bin/env python3
"""Picture of a level's global-route congestion, from the router's report.

usage: congestion_map.py DEF REPORT PNG [MICRONS_PER_PIXEL]

Each overflowing gcell edge of the report is drawn in red, darker for more
overflow, over the die with its blocks outlined in grey.
"""

import re
import struct
import sys
import zlib


def read_def(path, block_sizes):
    units = 1000
    die = None
    blocks = []
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(path) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = [value / units for value in numbers[:4]]
            else:
                match = pattern.match(line)
                if match and match.group(2) in block_sizes:
                    width, height = block_sizes[match.group(2)]
                    x = int(match.group(3)) / units
                    y = int(match.group(4)) / units
                    blocks.append((x, y, x + width, y + height))
    if die is None:
        sys.exit(f"congestion_map: no DIEAREA in {path}")
    return die, blocks


def read_report(path):
    boxes = []
    congestion = None
    with open(path) as text:
        for line in text:
            match = re.search(r"congestion:(\d+)", line)
            if match:
                congestion = int(match.group(1))
            match = re.search(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", line)
            if match:
                if congestion is None:
                    sys.exit(f"congestion_map: a box without its congestion in {path}")
                boxes.append(([float(value) for value in match.groups()], congestion))
                congestion = None
    return boxes


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as image:
        image.write(b"\x89PNG\r\n\x1a\n")
        image.write(chunk(b"IHDR", header))
        image.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        image.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit(__doc__)
    def_path, report_path, png_path = sys.argv[1:4]
    scale = float(sys.argv[4]) if len(sys.argv) == 5 else 0.5

    # the bank's outline, as its abstract gives it
    die, blocks = read_def(def_path, {"rob_bank": (62.100, 92.880)})
    boxes = read_report(report_path)
    width = int((die[2] - die[0]) / scale) + 1
    height = int((die[3] - die[1]) / scale) + 1
    pixels = [[[255, 255, 255] for _ in range(width)] for _ in range(height)]

    def fill(box, colour, outline=False):
        x0 = max(0, int((box[0] - die[0]) / scale))
        x1 = min(width - 1, int((box[2] - die[0]) / scale))
        y0 = max(0, int((box[1] - die[1]) / scale))
        y1 = min(height - 1, int((box[3] - die[1]) / scale))
        for y in range(y0, y1 + 1):
            for x in range(x0, x1 + 1):
                if outline and x0 < x < x1 and y0 < y < y1:
                    continue
                pixels[height - 1 - y][x] = colour

    for block in blocks:
        fill(block, [225, 225, 225])
        fill(block, [120, 120, 120], outline=True)
    worst = max([congestion for _, congestion in boxes], default=1)
    # gcells are about half a micron, so each is widened to stay visible
    grow = 2 * scale
    for box, congestion in boxes:
        shade = int(200 * (1 - congestion / worst))
        fill([box[0] - grow, box[1] - grow, box[2] + grow, box[3] + grow], [255, shade, shade])
    fill(die, [0, 0, 0], outline=True)

    write_png(png_path, width, height, [[value for pixel in row for value in pixel] for row in pixels])
    total = sum(congestion for _, congestion in boxes)
    print(f"congestion_map: {len(boxes)} gcell edges over capacity, {total} tracks in all, worst {worst}, "
          f"{len(blocks)} blocks, {width} x {height} pixels")


if __name__ == "__main__":
    main()
