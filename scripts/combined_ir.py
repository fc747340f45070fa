#!/usr/bin/env python3
"""Combined IR drop of both levels"""

import argparse
import csv
import hashlib
import json
import os
import re
import sys

import numpy

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
PARTITION = "wge_part"
RAILS = ("VDD", "VSS")
PEAK_RUN = "workload"
PEAK_FACTOR = 1.25
LIMIT_PCT = 3.0
ORIENTATIONS = {"N": "R0", "FS": "MX", "FN": "MY", "S": "R180"}


class InputError(Exception):
    pass


def read_report(folder):
    path = os.path.join(folder, "report.json")
    try:
        with open(path) as source:
            report = json.load(source)
        return report, report["checks"]
    except (OSError, ValueError, KeyError) as error:
        raise InputError(f"{path} unread: {error}")


def analysed_power(report, folder):
    """Power and run of the sign-off power check, in mW."""
    checks = report[1]
    try:
        items = {item["name"]: item["text"] for item in checks["power"]["items"]}
        total = items["total"]
    except (KeyError, TypeError):
        raise InputError(f"{folder}/report.json has no power check with a total")
    match = re.fullmatch(r"([\d.]+) mW on the run test=(\w+)\b.*", total)
    if not match:
        raise InputError(f"{folder}/report.json: power total unread: {total!r}")
    return float(match.group(1)), match.group(2)


def partition_power_in_top(report, folder):
    """Power that the top's analysis drew for each partition, in mW."""
    notes = report[1].get("power", {}).get("notes", [])
    for note in notes:
        match = re.search(rf"each {PARTITION} counts with the ([\d.]+) mW of its own run", note)
        if match:
            return float(match.group(1))
    raise InputError(f"{folder}/report.json: no power note gives the {PARTITION} power of the top's analysis")


def check_bump_feed(report, folder, bumps):
    """The top's analysis must be fed at the bump map's power sources."""
    notes = " ".join(report[1].get("ir", {}).get("notes", []))
    for rail in RAILS:
        match = re.search(rf"{rail} at the (\d+) points of power\.sources", notes)
        if not match:
            raise InputError(f"{folder}/report.json: the top's {rail} analysis is not fed at the bumps "
                             f"(notes: {notes!r})")
        if not any(bump[0] == rail for bump in bumps):
            raise InputError(f"the bump map has no {rail} bump")


def read_log(path):
    """Supply voltage and total power of one PSM run."""
    try:
        with open(path) as source:
            text = source.read()
    except OSError as error:
        raise InputError(f"{path} unread: {error}")
    supply = re.search(r"^Supply voltage\s*:\s*(\S+) V", text, re.M)
    power = re.search(r"^Total power\s*:\s*(\S+) W", text, re.M)
    if not supply or not power or "SCRIPT FINISHED" not in text:
        raise InputError(f"{path}: no finished IR report with a supply voltage and a total power")
    return float(supply.group(1)), 1000.0 * float(power.group(1))


def read_voltages(path):
    """Instance, terminal, x, y and voltage of every row of a PSM voltage file."""
    names = []
    terminals = []
    values = []
    try:
        source = open(path)
    except OSError as error:
        raise InputError(f"{path} unread: {error}")
    with source:
        rows = csv.reader(source)
        header = next(rows, None)
        if header is None or [field.strip() for field in header] != \
                ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            raise InputError(f"{path}: header is not the PSM voltage file's")
        for number, row in enumerate(rows, 2):
            try:
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except (IndexError, ValueError):
                raise InputError(f"{path} line {number} unread: {row}")
            names.append(row[0])
            terminals.append(row[1])
            values.append((x, y, volts))
    if not values:
        raise InputError(f"{path} has no rows")
    return names, terminals, numpy.array(values, dtype=float)


def read_bumps(path):
    bumps = []
    try:
        source = open(path)
    except OSError as error:
        raise InputError(f"{path} unread: {error}")
    with source:
        rows = csv.reader(source)
        if next(rows, None) != ["net", "x_um", "y_um", "pad_um"]:
            raise InputError(f"{path}: header is not net,x_um,y_um,pad_um")
        for number, row in enumerate(rows, 2):
            try:
                bumps.append((row[0], float(row[1]), float(row[2])))
            except (IndexError, ValueError):
                raise InputError(f"{path} line {number} unread: {row}")
            if row[0] not in RAILS:
                raise InputError(f"{path} line {number}: unknown net {row[0]}")
    return bumps


def read_macro_size(path):
    """Width and height of the partition's abstract, in um."""
    try:
        with open(path) as source:
            text = source.read()
    except OSError as error:
        raise InputError(f"{path} unread: {error}")
    macro = re.search(rf"^MACRO {PARTITION}\s*$(.*?)^END {PARTITION}\s*$", text, re.M | re.S)
    if not macro:
        raise InputError(f"{path} has no MACRO {PARTITION}")
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", macro.group(1), re.M)
    origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", macro.group(1), re.M)
    if not size:
        raise InputError(f"{path}: MACRO {PARTITION} has no SIZE")
    if origin and (float(origin.group(1)) != 0.0 or float(origin.group(2)) != 0.0):
        raise InputError(f"{path}: MACRO {PARTITION} has a nonzero ORIGIN")
    return float(size.group(1)), float(size.group(2))


def read_placements(path):
    """Lower left corner in um and orientation of every partition instance in a DEF."""
    try:
        with open(path) as source:
            text = source.read()
    except OSError as error:
        raise InputError(f"{path} unread: {error}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    section = re.search(r"^COMPONENTS \d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not section:
        raise InputError(f"{path} has no UNITS or COMPONENTS section")
    dbu = float(units.group(1))
    placements = {}
    for statement in section.group(1).split(";"):
        fields = statement.split()
        if len(fields) < 3 or fields[0] != "-" or fields[2] != PARTITION:
            continue
        match = re.search(r"\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
        if not match:
            raise InputError(f"{path}: {fields[1]} is not placed")
        placements[fields[1]] = (int(match.group(1)) / dbu, int(match.group(2)) / dbu, match.group(3))
    if not placements:
        raise InputError(f"{path} places no {PARTITION}")
    return placements


def place(points, origin_x, origin_y, orientation, width, height):
    """Partition coordinates moved into the top's, for the four legal orientations."""
    if orientation not in ORIENTATIONS:
        raise InputError(f"orientation {orientation} is a 90 degree turn, which the floorplan rules forbid")
    x = points[:, 0]
    y = points[:, 1]
    if orientation in ("FN", "S"):
        x = width - x
    if orientation in ("FS", "S"):
        y = height - y
    return numpy.column_stack((origin_x + x, origin_y + y))


def check_same_partition(top, part, top_folder, part_folder):
    """Both sign-offs must have read the same partition layout."""
    name = f"build/{PARTITION}/6_final.gds"
    top_hash = top[0].get("inputs", {}).get(name)
    part_hash = part[0].get("inputs", {}).get(name)
    if not top_hash or not part_hash:
        raise InputError(f"{name} is not among the inputs of {top_folder} and {part_folder}")
    if top_hash != part_hash:
        raise InputError(f"{top_folder} read {name} {top_hash[:12]}, {part_folder} read {part_hash[:12]}")


def shown(path):
    """A path as sign-off lists its inputs: from the project's root, or in full outside it."""
    path = os.path.abspath(path)
    return os.path.relpath(path, ROOT) if os.path.commonpath([path, ROOT]) == ROOT else path


def check_top_database(top, top_folder, top_def):
    """The top's DEF must lie beside the database that the top's sign-off read."""
    database = os.path.join(os.path.dirname(os.path.abspath(top_def)), "6_final.odb")
    name = shown(database)
    recorded = top[0].get("inputs", {}).get(name)
    if not recorded:
        raise InputError(f"{top_folder} did not read {name}, the database beside {top_def}")
    digest = hashlib.sha256()
    try:
        with open(database, "rb") as source:
            for block in iter(lambda: source.read(1 << 20), b""):
                digest.update(block)
    except OSError as error:
        raise InputError(f"{database} unread: {error}")
    if digest.hexdigest() != recorded:
        raise InputError(f"{name} changed since {top_folder} read it")


def analyse(args):
    lines = []

    def say(text):
        print(text)
        lines.append(text)

    # Read the reports
    top = read_report(args.top)
    part = read_report(args.part)
    check_same_partition(top, part, args.top, args.part)
    top_mw, top_run = analysed_power(top, args.top)
    part_mw, part_run = analysed_power(part, args.part)
    part_in_top_mw = partition_power_in_top(top, args.top)
    for level, run in (("top", top_run), ("partition", part_run)):
        if run != PEAK_RUN:
            raise InputError(f"the {level}'s power check used the run {run}, not the peak-power run "
                             f"{PEAK_RUN}, so its peak power is unknown")
    bumps = read_bumps(args.bumps)
    check_bump_feed(top, args.top, bumps)
    say(f"combined_ir: top {shown(args.top)} with {shown(args.top_def)}, partition {shown(args.part)}")
    say(f"combined_ir: peak-power run {PEAK_RUN}; top analysed at {top_mw:.2f} mW and each partition at "
        f"{part_in_top_mw:.2f} mW in it, partition analysed at {part_mw:.2f} mW")

    # Scale each level to 1.25 times peak power
    # The top's analysis drew each partition at the power of the partition report it read. If
    # the present report gives more, the top's whole map is raised by that ratio. Every node's
    # drop is a sum of load currents with positive weights, so this bounds it from above.
    top_scale = PEAK_FACTOR * max(1.0, part_mw / part_in_top_mw)
    part_scale = PEAK_FACTOR
    say(f"combined_ir: scale top {top_scale:.4f}, partition {part_scale:.4f}")

    # Place the partitions
    width, height = read_macro_size(args.part_lef)
    placements = read_placements(args.top_def)
    check_top_database(top, args.top, args.top_def)
    say(f"combined_ir: {len(placements)} {PARTITION} instances of {width:.3f} x {height:.3f} um in {args.top_def}")
    for instance, (origin_x, origin_y, orientation) in sorted(placements.items()):
        say(f"combined_ir: {instance} {ORIENTATIONS.get(orientation, orientation)} at ({origin_x:.3f}, {origin_y:.3f})")

    # Take the nominal supply from the top's VDD run
    supply, _ = read_log(os.path.join(args.top, "ir", "VDD.log"))
    if supply <= 0.0:
        raise InputError(f"the top's VDD run gives a supply of {supply} V")

    failures = []
    for rail in RAILS:
        ground = rail == "VSS"

        # Read both levels' maps
        top_rail, top_log_mw = read_log(os.path.join(args.top, "ir", f"{rail}.log"))
        part_rail, part_log_mw = read_log(os.path.join(args.part, "ir", f"{rail}.log"))
        expected = 0.0 if ground else supply
        if top_rail != expected or part_rail != expected:
            raise InputError(f"{rail} is analysed at {top_rail} V at the top and {part_rail} V in the "
                             f"partition, not {expected} V")
        if abs(top_log_mw - top_mw) > 0.01 * top_mw or abs(part_log_mw - part_mw) > 0.01 * part_mw:
            raise InputError(f"{rail}: the IR runs drew {top_log_mw:.1f} and {part_log_mw:.2f} mW, "
                             f"not the power checks' {top_mw:.1f} and {part_mw:.2f} mW")
        top_names, top_terminals, top_map = read_voltages(os.path.join(args.top, "ir", f"{rail}.voltage.csv"))
        part_names, _, part_map = read_voltages(os.path.join(args.part, "ir", f"{rail}.voltage.csv"))
        top_drop = top_map[:, 2] if ground else supply - top_map[:, 2]
        part_drop = part_map[:, 2] if ground else supply - part_map[:, 2]
        outside = ((part_map[:, 0] < -1e-6) | (part_map[:, 0] > width + 1e-6) |
                   (part_map[:, 1] < -1e-6) | (part_map[:, 1] > height + 1e-6))
        if outside.any():
            raise InputError(f"{rail}: {int(outside.sum())} partition points lie outside its "
                             f"{width} x {height} um outline")

        # Add the partition's drop to the top's drop at its pins
        # The top's analysis ties a partition's supply pins to one node, which carries the
        # partition's whole current, so the top gives one drop for each instance.
        pin_rows = {}
        for index, (name, terminal) in enumerate(zip(top_names, top_terminals)):
            if name in placements and terminal == rail:
                pin_rows.setdefault(name, []).append(index)
        own = numpy.ones(len(top_names), dtype=bool)
        own[[index for rows in pin_rows.values() for index in rows]] = False
        names = [name for name, keep in zip(top_names, own) if keep]
        xy = [top_map[own, :2]]
        drops = [top_scale * top_drop[own]]
        top_only = drops[0].max()
        pin_drop = {}
        for instance, (origin_x, origin_y, orientation) in sorted(placements.items()):
            rows = pin_rows.get(instance, [])
            if len(rows) != 1:
                raise InputError(f"{rail}: {len(rows)} rows for {instance} in the top's voltage file, 1 expected")
            pin_drop[instance] = top_scale * top_drop[rows[0]]
            xy.append(place(part_map[:, :2], origin_x, origin_y, orientation, width, height))
            drops.append(pin_drop[instance] + part_scale * part_drop)
            names.extend(f"{instance}/{name}" for name in part_names)
        xy = numpy.vstack(xy)
        drops = numpy.concatenate(drops)

        # Report the worst point
        worst = int(numpy.argmax(drops))
        worst_pct = 100.0 * drops[worst] / supply
        worst_part = max(pin_drop, key=pin_drop.get)
        say(f"{rail}: top alone {1000 * top_only:.2f} mV, worst partition pins {1000 * pin_drop[worst_part]:.2f} mV "
            f"({worst_part}), partition alone {1000 * part_scale * part_drop.max():.2f} mV")
        verdict = "pass" if worst_pct <= LIMIT_PCT else "FAIL"
        say(f"{rail}: {verdict}  combined {1000 * drops[worst]:.2f} mV, {worst_pct:.3f}% of {supply} V "
            f"(at most {LIMIT_PCT}%) at {names[worst]} ({xy[worst, 0]:.3f}, {xy[worst, 1]:.3f})")
        if verdict == "FAIL":
            failures.append(rail)

        # Sort the points into the rail's bump regions
        own = numpy.array([(x, y) for net, x, y in bumps if net == rail])
        nearest = numpy.empty(len(xy), dtype=int)
        for start in range(0, len(xy), 65536):
            chunk = xy[start:start + 65536]
            distance = ((chunk[:, None, :] - own[None, :, :]) ** 2).sum(axis=2)
            nearest[start:start + 65536] = distance.argmin(axis=1)
        regions = []
        for index, (x, y) in enumerate(own):
            members = numpy.flatnonzero(nearest == index)
            if len(members) == 0:
                regions.append((x, y, 0, 0.0, ""))
                continue
            top_member = members[numpy.argmax(drops[members])]
            regions.append((x, y, len(members), drops[top_member], names[top_member]))
        regions.sort(key=lambda region: (-region[3], region[0], region[1]))
        for rank, (x, y, count, drop, name) in enumerate(regions[:3]):
            label = "worst bump" if rank == 0 else "next bump"
            say(f"{rail}: {label} ({x:.3f}, {y:.3f}): {1000 * drop:.2f} mV, {100 * drop / supply:.3f}%, "
                f"at {name}, {count} points in its region")
        say(f"{rail}: {len(regions)} bump regions, the best at {1000 * regions[-1][3]:.2f} mV")
        table = os.path.join(args.out, f"combined_ir_{rail}.csv")
        with open(table, "w", newline="") as target:
            writer = csv.writer(target)
            writer.writerow(["bump_x_um", "bump_y_um", "points", "worst_mv", "worst_pct", "worst_at"])
            for x, y, count, drop, name in regions:
                writer.writerow([f"{x:.3f}", f"{y:.3f}", count, f"{1000 * drop:.3f}",
                                 f"{100 * drop / supply:.4f}", name])
        say(f"{rail}: bump regions in {table}")
    return lines, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", default=os.path.join(ROOT, "build/signoff/rata_wge"),
                        help="the top's sign-off folder")
    parser.add_argument("--part", default=os.path.join(ROOT, f"build/signoff/{PARTITION}"),
                        help="the partition's sign-off folder")
    parser.add_argument("--top-def", default=os.path.join(ROOT, "build/rata_wge/6_final.def"))
    parser.add_argument("--part-lef", default=os.path.join(ROOT, f"build/{PARTITION}/views/{PARTITION}.lef"))
    parser.add_argument("--bumps", default=os.path.join(ROOT, "flow/rata_wge/bumps/bumps.csv"))
    parser.add_argument("--out", default=os.path.join(ROOT, "build/own_checks"))
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    summary = os.path.join(args.out, "combined_ir.txt")
    try:
        lines, failures = analyse(args)
    except InputError as error:
        lines, failures = [f"combined_ir: FAILED: {error}"], ["inputs"]
        print(lines[0])
    if failures:
        lines.append(f"combined_ir: FAILED: {', '.join(failures)}")
    else:
        lines.append(f"combined_ir: passed, both rails within {LIMIT_PCT}% at {PEAK_FACTOR} times peak power")
    print(lines[-1])
    with open(summary, "w") as target:
        target.write("\n".join(lines) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
