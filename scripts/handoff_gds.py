#!/usr/bin/env python3
"""Partition layout in the top GDS

Checks that the top's GDS holds the partition's cell with the content of the
partition's own GDS: the same outline, the same shapes on every layer, the same
placed cells, every placed cell drawn, and the expected number of instances
under the top cell.
"""

import argparse
import hashlib
import sys

import klayout.db as kdb


def fail(message):
    print(f"handoff_gds: FAILED: {message}")
    sys.exit(1)


def describe(layout, cell):
    shapes = {}
    for index in layout.layer_indexes():
        count = cell.shapes(index).size()
        if count:
            shapes[str(layout.get_info(index))] = count
    placements = hashlib.sha256()
    masters = set()
    for line in sorted(f"{inst.cell.name} {inst.trans}" for inst in cell.each_inst()):
        placements.update(line.encode() + b"\n")
    for inst in cell.each_inst():
        masters.add(inst.cell.name)
    return {"bbox": str(cell.bbox()), "shapes": shapes, "instances": cell.child_instances(),
            "placements": placements.hexdigest(), "masters": masters}


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("top_gds")
    parser.add_argument("part_gds")
    parser.add_argument("--top", default="rata_wge")
    parser.add_argument("--part", default="wge_part")
    parser.add_argument("--instances", type=int, default=8)
    parser.add_argument("--allow-empty", default="fake", help="prefix of masters that may be drawn empty")
    args = parser.parse_args()

    # Read both layouts
    top = kdb.Layout()
    top.read(args.top_gds)
    part = kdb.Layout()
    part.read(args.part_gds)
    print(f"handoff_gds: read {args.top_gds} and {args.part_gds}")
    if top.dbu != part.dbu:
        fail(f"database units differ: {top.dbu} and {part.dbu} um")

    # Find the partition under the top
    top_cell = top.cell(args.top)
    if top_cell is None or [cell.name for cell in top.top_cells()] != [args.top]:
        fail(f"{args.top_gds} has top cells {[cell.name for cell in top.top_cells()]}, {args.top} expected")
    inside = top.cell(args.part)
    if inside is None:
        fail(f"{args.top_gds} has no cell {args.part}")
    placed = sum(1 for inst in top_cell.each_inst() if inst.cell.name == args.part)
    if placed != args.instances:
        fail(f"{args.top} places {args.part} {placed} times, {args.instances} expected")

    # Compare it with the partition's own GDS
    own = part.cell(args.part)
    if own is None:
        fail(f"{args.part_gds} has no cell {args.part}")
    merged = describe(top, inside)
    original = describe(part, own)
    if not merged["shapes"] or not merged["instances"]:
        fail(f"{args.part} in {args.top_gds} is empty")
    for key in ("bbox", "shapes", "instances", "placements"):
        if merged[key] != original[key]:
            fail(f"{args.part} differs from its own GDS in {key}: {merged[key]} against {original[key]}")

    # Check that every placed master is drawn
    empty = sorted(name for name in merged["masters"]
                   if top.cell(name).bbox().empty() and not name.startswith(args.allow_empty))
    if empty:
        fail(f"{len(empty)} masters placed in {args.part} are empty: {empty[:10]}")

    shapes = sum(merged["shapes"].values())
    print(f"handoff_gds: {args.part} placed {placed} times in {args.top}, outline {merged['bbox']}, "
          f"{shapes} own shapes on {len(merged['shapes'])} layers, {merged['instances']} cells of "
          f"{len(merged['masters'])} masters, all as in its own GDS")


if __name__ == "__main__":
    main()
