"""IR drop map: a picture of a rail's static drop from sign-off's ir voltage file.

Reads the per-instance voltages that `signoff run` writes (ir/NET.voltage.csv),
takes the worst drop in each square bin and paints it from white (no drop) to
red (the limit or more). Prints the worst point and the share of bins above
half the limit. Any line it cannot read stops it.
"""

import argparse
import csv
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from draw_layout import write_png  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("voltages", help="sign-off's ir/NET.voltage.csv")
    parser.add_argument("png")
    parser.add_argument("--supply", type=float, required=True, help="nominal supply in V (0.7)")
    parser.add_argument("--ground", action="store_true", help="the rail is a ground: drop is the voltage itself")
    parser.add_argument("--limit", type=float, required=True, help="drop limit in percent of the supply")
    parser.add_argument("--bin", type=float, default=2.0, help="bin size in um")
    parser.add_argument("--width", type=int, default=600)
    args = parser.parse_args()

    points = []
    with open(args.voltages) as source:
        rows = csv.reader(source)
        header = next(rows, None)
        if header is None or [h.strip() for h in header[3:6]] != ["X location", "Y location", "Voltage"]:
            sys.exit(f"ir_map: {args.voltages} has no X location, Y location, Voltage columns")
        for number, row in enumerate(rows, 2):
            try:
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except (IndexError, ValueError):
                sys.exit(f"ir_map: line {number} unread: {row}")
            drop = volts if args.ground else args.supply - volts
            points.append((x, y, drop, row[0]))
    if not points:
        sys.exit(f"ir_map: no points in {args.voltages}")

    limit_v = args.supply * args.limit / 100.0
    x0 = min(p[0] for p in points)
    y0 = min(p[1] for p in points)
    x1 = max(p[0] for p in points)
    y1 = max(p[1] for p in points)
    columns = int((x1 - x0) / args.bin) + 1
    rows_n = int((y1 - y0) / args.bin) + 1
    worst = {}
    for x, y, drop, _ in points:
        key = (int((x - x0) / args.bin), int((y - y0) / args.bin))
        worst[key] = max(worst.get(key, 0.0), drop)

    scale = max(1, args.width // columns)
    image = [[(235, 235, 235)] * (columns * scale) for _ in range(rows_n * scale)]
    for (cx, cy), drop in worst.items():
        share = min(1.0, max(0.0, drop / limit_v))
        color = (255, int(255 * (1 - share)), int(255 * (1 - share)))
        for yy in range(scale):
            row = image[(rows_n - 1 - cy) * scale + yy]
            for xx in range(scale):
                row[cx * scale + xx] = color
    write_png(args.png, image)

    top = max(points, key=lambda p: p[2])
    above = sum(1 for d in worst.values() if d > limit_v / 2)
    print(f"ir_map: {len(points)} points, worst {1000 * top[2]:.2f} mV "
          f"({100 * top[2] / args.supply:.3f}% of {args.supply} V, limit {args.limit}%) "
          f"at {top[3]} ({top[0]:.2f}, {top[1]:.2f})")
    print(f"ir_map: {above} of {len(worst)} bins of {args.bin} um above half the limit; wrote {args.png}")


if __name__ == "__main__":
    main()
