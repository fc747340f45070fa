#!/usr/bin/env python3
"""Layout picture from an outline dump, with global-routing overflow on top."""

import argparse
import re
import struct
import sys
import zlib

COLORS = {
    "part": (200, 200, 205),
    "sram": (90, 120, 220),
    "cell": (220, 60, 40),
    "clock": (30, 30, 30),
    "mark": (0, 170, 60),
}
EDGE = (60, 60, 60)


def read_dump(path):
    items = []
    die = None
    dbu = None
    with open(path) as dump:
        for line in dump:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "die":
                die = [int(v) for v in fields[1:5]]
            elif fields[0] == "dbu":
                dbu = int(fields[1])
            elif fields[0] in COLORS:
                items.append((fields[0], [int(v) for v in fields[1:5]]))
            else:
                sys.exit(f"draw_layout: unknown line in {path}: {line.strip()}")
    if die is None or dbu is None:
        sys.exit(f"draw_layout: {path} has no die or dbu line")
    return die, dbu, items


def read_overflow(path, dbu):
    """Overflow boxes of a congestion report, in database units."""
    pattern = re.compile(r"overflow:(\d+).*?bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", re.S)
    boxes = []
    with open(path) as report:
        text = report.read()
    for match in pattern.finditer(text):
        overflow = int(match.group(1))
        box = [round(float(v) * dbu) for v in match.group(2, 3, 4, 5)]
        boxes.append((overflow, box))
    if "violation" in text and not boxes:
        sys.exit(f"draw_layout: could not read the boxes of {path}")
    return boxes


def write_png(path, image):
    """Write rows of (r, g, b) pixels as an 8-bit RGB PNG."""
    width, height = len(image[0]), len(image)
    raw = b"".join(b"\x00" + bytes(v for pixel in row for v in pixel) for row in image)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
    with open(path, "wb") as out:
        out.write(png)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("dump")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--congestion", help="global-routing congestion report")
    args = parser.parse_args()

    die, dbu, items = read_dump(args.dump)
    width = args.width
    scale = width / (die[2] - die[0])
    height = int((die[3] - die[1]) * scale) + 1
    image = [[(255, 255, 255)] * width for _ in range(height)]

    # Paint one box
    def paint(box, color, edge=None):
        x0 = max(0, int((box[0] - die[0]) * scale))
        x1 = min(width - 1, max(x0, int((box[2] - die[0]) * scale)))
        y0 = max(0, int((box[1] - die[1]) * scale))
        y1 = min(height - 1, max(y0, int((box[3] - die[1]) * scale)))
        for y in range(y0, y1 + 1):
            row = image[height - 1 - y]
            for x in range(x0, x1 + 1):
                on_edge = edge and (x in (x0, x1) or y in (y0, y1))
                row[x] = edge if on_edge else color

    # Draw macros, cells and the clock tree
    for kind in ("part", "sram", "cell", "clock"):
        for item_kind, box in items:
            if item_kind == kind:
                paint(box, COLORS[kind], EDGE if kind in ("part", "sram") else None)

    # Draw the marks large enough to see
    grow = round(1.5 * dbu)
    for item_kind, box in items:
        if item_kind == "mark":
            paint([box[0] - grow, box[1] - grow, box[2] + grow, box[3] + grow], COLORS["mark"])

    # Draw the overflow
    if args.congestion:
        boxes = read_overflow(args.congestion, dbu)
        total = sum(overflow for overflow, _ in boxes)
        for overflow, box in boxes:
            shade = max(0, 200 - 40 * overflow)
            paint(box, (255, shade, 0))
        print(f"draw_layout: {len(boxes)} overflowing gcells, total overflow {total}")

    # Frame and write
    for x in range(width):
        image[0][x] = image[height - 1][x] = (0, 0, 0)
    for y in range(height):
        image[y][0] = image[y][width - 1] = (0, 0, 0)
    write_png(args.png, image)
    print(f"draw_layout: wrote {args.png} ({width} x {height})")


if __name__ == "__main__":
    main()
