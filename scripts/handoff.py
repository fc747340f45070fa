#!/usr/bin/env python3
"""Hand-off set of Rata-WGE

Collects what chip integration takes from both levels into one folder and
writes manifest.csv, a row for each file with what it is, its level, mode and
corner, its source, the commit of the checkout and its SHA-256. A file that is
expected but missing, older than what it was made from, or made from another
database than the present one gets a row with that status, and the run fails.

The set opens with release.txt, which names the release, the commit and the
verdict of each level's sign-off. Where a level's sign-off reads SIGNOFF OPEN,
release.txt says that the release is not signed off and lists every check that
failed, and each row that rests on that sign-off reads OPEN, so the run fails.
"""

import argparse
import concurrent.futures
import csv
import glob
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import tomllib

LEVELS = ("wge_part", "rata_wge")
CORNERS = {"slow": "SS", "fast": "FF", "typical": "TT"}
TIMED_CORNERS = ("SS", "FF")
VERDICTS = ("PASS", "OPEN")
RELEASE = "1.1"


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def content_digest(path, skip):
    """SHA-256 of a text file without the lines that match skip."""
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for line in source:
            if not skip.match(line):
                digest.update(line)
    return digest.hexdigest()


def shown(path, root):
    """A path from the project's root, or in full when it lies outside."""
    path = os.path.abspath(path)
    return os.path.relpath(path, root) if os.path.commonpath([path, root]) == root else path


def checkout_commit(root):
    head = subprocess.run(["git", "-C", root, "rev-parse", "HEAD"], capture_output=True, text=True)
    if head.returncode != 0:
        sys.exit(f"handoff: FAILED: git cannot name the commit of {root}: {head.stderr.strip()}")
    changed = subprocess.run(["git", "-C", root, "status", "--porcelain", "--untracked-files=no"],
                             capture_output=True, text=True)
    if changed.returncode != 0:
        sys.exit(f"handoff: FAILED: git status failed in {root}")
    return head.stdout.strip() + ("-dirty" if changed.stdout.strip() else "")


class Collection:
    def __init__(self, root, out, commit):
        self.root = root
        self.out = out
        self.commit = commit
        self.rows = []

    def relative(self, path):
        return shown(path, self.root)

    def add(self, name, what, level="", mode="", corner="", source="", status="ok", note=""):
        path = os.path.join(self.out, name)
        digest = sha256(path) if status != "MISSING" and os.path.isfile(path) else ""
        self.rows.append({"file": name, "what": what, "level": level, "mode": mode, "corner": corner,
                          "source": source, "commit": self.commit, "sha256": digest, "status": status,
                          "note": note})
        marker = "" if status == "ok" else f" {status}"
        print(f"handoff: {name}{marker}{': ' + note if note else ''}")

    def ship(self, source, name, what, level="", mode="", corner="", status="ok", note="", names=None):
        """Copy one file into the set. A missing source leaves a MISSING row.

        names, if given, is a regular expression that the file must hold, such as its cell's name.
        """
        if not os.path.isfile(source):
            self.add(name, what, level, mode, corner, self.relative(source), "MISSING",
                     f"{self.relative(source)} does not exist")
            return False
        if names and not last_lines(source, names):
            status, note = "FAILED", f"{self.relative(source)} holds no line like {names}"
        target = os.path.join(self.out, name)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copyfile(source, target)
        self.add(name, what, level, mode, corner, self.relative(source), status, note)
        return True

    def failures(self):
        return [row for row in self.rows if row["status"] != "ok"]

    def write_manifest(self):
        fields = ["file", "what", "level", "mode", "corner", "source", "commit", "sha256", "status", "note"]
        with open(os.path.join(self.out, "manifest.csv"), "w", newline="") as sink:
            table = csv.DictWriter(sink, fieldnames=fields)
            table.writeheader()
            table.writerows(self.rows)


def run(command, log, environment=None, timeout=1800):
    """Run a tool with its output in log. Returns the exit code, or None on a time-out."""
    os.makedirs(os.path.dirname(log), exist_ok=True)
    try:
        with open(log, "w") as sink:
            return subprocess.run(command, stdout=sink, stderr=subprocess.STDOUT, timeout=timeout,
                                  env=dict(os.environ, **(environment or {}))).returncode
    except subprocess.TimeoutExpired:
        return None


def last_lines(log, pattern):
    with open(log, errors="replace") as source:
        return [line.strip() for line in source if re.match(pattern, line)]


def check_signoff(root, report_path):
    """Judge one level's sign-off report. Returns (report, problem)."""
    if not os.path.isfile(report_path):
        return None, f"{shown(report_path, root)} does not exist"
    try:
        with open(report_path) as source:
            report = json.load(source)
    except (OSError, json.JSONDecodeError) as error:
        return None, f"{shown(report_path, root)} is unreadable: {error}"
    verdict = report.get("verdict")
    if verdict not in VERDICTS:
        return report, f"verdict {verdict}, one of {', '.join(VERDICTS)} expected"
    if report.get("not_run"):
        return report, f"checks were left out: {', '.join(map(str, report['not_run']))}"
    inputs = report.get("inputs")
    if not inputs:
        return report, "the report lists no inputs, so its database cannot be matched"
    changed = []
    for path, digest in sorted(inputs.items()):
        full = os.path.join(root, path)
        if not os.path.isfile(full) or sha256(full) != digest:
            changed.append(path)
    if changed:
        listed = ", ".join(changed[:4]) + (f" and {len(changed) - 4} more" if len(changed) > 4 else "")
        built = any(path.startswith("build/") for path in changed)
        return report, ("made from another database: " if built else "sources changed: ") + \
            f"{listed} changed since sign-off"
    return report, None


def newer_than(path, references):
    """The references that path is not newer than."""
    stamp = os.path.getmtime(path)
    return [reference for reference in references if os.path.getmtime(reference) >= stamp]


def open_items(report):
    """The checks of a report that did not pass, each with its failed items."""
    items = []
    for name, check in sorted(report.get("checks", {}).items()):
        status = check.get("status", "")
        if status in ("pass", "n/a"):
            continue
        failed = [item for item in check.get("items", []) if item.get("status") not in ("pass", "n/a")]
        items.append((name, status, [f"{item.get('name')}: {item.get('text', '')}" for item in failed]))
    return items


def mark_open(rows, opened):
    """Mark OPEN the rows that rest on the sign-off of an open level: its own, and those of both levels."""
    for row in rows:
        if row["status"] == "ok" and opened and (row["level"] in opened or row["level"] in ("both", "flat", "")):
            row["status"] = "OPEN"
            row["note"] = "; ".join(filter(None, [f"sign-off of {', '.join(opened)} reads SIGNOFF OPEN",
                                                  row["note"]]))


def pending_rows(root, level):
    """The rows of signoff/pending that name a level."""
    path = os.path.join(root, "signoff", "pending")
    if not os.path.isfile(path):
        return []
    with open(path) as source:
        return [line.rstrip() for line in source if line.split(":", 1)[0].strip() == level]


def write_release(collection, commit, reports, stale, signoff, failed=()):
    """release.txt and the manifest's first row: the release, the commit, each level's verdict, failed rows.

    failed holds the other rows of the set that are not ok, such as an own check that failed.
    """
    lines = [f"Rata-WGE release {RELEASE}", "", f"commit {commit}", ""]
    signed = True
    for level in LEVELS:
        verdict = reports[level].get("verdict", "none")
        source = collection.relative(os.path.join(signoff[level], "report.json"))
        if verdict == "PASS" and not stale[level]:
            lines.append(f"{level}: signed off, SIGNOFF PASS ({source})")
            continue
        signed = False
        lines.append(f"{level}: NOT SIGNED OFF, SIGNOFF {verdict} ({source})")
        if stale[level]:
            lines.append(f"  the report is not current: {stale[level]}")
        for name, status, items in open_items(reports[level]):
            lines.append(f"  open: {name} ({status})")
            lines += [f"    {item}" for item in items]
        rows = pending_rows(collection.root, level)
        if rows:
            lines.append("  signoff/pending:")
            lines += [f"    {row}" for row in rows]
    if failed:
        signed = False
        lines += ["", "Files of the set that are not ok:"]
        lines += [f"  {row['status']} {row['file']}: {row['note']}" for row in failed]
    lines += ["", f"Release {RELEASE} is signed off." if signed else
              f"Release {RELEASE} is NOT signed off: see the open items and the files above."]
    with open(os.path.join(collection.out, "release.txt"), "w") as sink:
        sink.write("\n".join(lines) + "\n")
    collection.add("release.txt", f"release {RELEASE}: commit, each level's verdict and the files not ok", "both",
                   source="sign-off's reports and the set's rows", status="ok" if signed else "OPEN",
                   note="signed off" if signed else "not signed off")
    collection.rows.insert(0, collection.rows.pop())
    return signed


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--out", required=True, help="the hand-off folder, emptied first")
    parser.add_argument("--signoff", default="build/signoff", help="sign-off's output folder of both levels")
    parser.add_argument("--own-checks", default="build/own_checks", help="the own checks' folder")
    parser.add_argument("--flat-timing", default="build/flat_timing", help="the flat timing's folder")
    parser.add_argument("--jobs", type=int, default=2)
    args = parser.parse_args()

    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    os.chdir(root)
    out = os.path.abspath(args.out)
    build = {level: os.path.join(root, "build", level) for level in LEVELS}
    signoff = {level: os.path.join(os.path.abspath(args.signoff), level) for level in LEVELS}
    configs = {level: os.path.join(root, "signoff", f"{level}.toml") for level in LEVELS}
    scripts = os.path.join(root, "scripts")
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home or not os.path.isdir(flow_home):
        sys.exit("handoff: FAILED: FLOW_HOME does not name the flow's installation")

    # Empty the folder
    # Only a folder that holds a manifest, or nothing, is emptied.
    if os.path.isdir(out) and os.listdir(out) and not os.path.isfile(os.path.join(out, "manifest.csv")):
        sys.exit(f"handoff: FAILED: {out} is not empty and holds no manifest.csv; remove it yourself")
    shutil.rmtree(out, ignore_errors=True)
    os.makedirs(out)
    commit = checkout_commit(root)
    collection = Collection(root, out, commit)
    print(f"handoff: collecting into {out} at commit {collection.commit}")

    # Check sign-off's reports against the present database
    reports = {}
    stale = {}
    found = {}
    for level in LEVELS:
        found[level], stale[level] = check_signoff(root, os.path.join(signoff[level], "report.json"))
        reports[level] = found[level] or {}

    # Rows that rest on a sign-off that is not PASS are marked OPEN once the set is collected
    opened = [level for level in LEVELS if reports[level].get("verdict") == "OPEN" and not stale[level]]

    for level in LEVELS:
        path = os.path.join(signoff[level], "report.json")
        report, problem = found[level], stale[level]
        name = f"signoff/{level}_report.json"
        if report is None:
            collection.add(name, "sign-off report", level, source=collection.relative(path),
                           status="MISSING", note=problem)
            continue
        note = f"verdict {report.get('verdict')}" + (f"; {problem}" if problem else ", inputs as present")
        collection.ship(path, name, "sign-off report: verdict, figures, checks and input hashes", level,
                        status="STALE" if problem else "ok", note=note)

    def signoff_status(level):
        return ("STALE", f"sign-off of {level} is not current") if stale[level] else ("ok", "")

    # Layout
    top_gds = os.path.join(build["rata_wge"], "6_final.gds")
    part_gds = os.path.join(build["wge_part"], "6_final.gds")
    if collection.ship(top_gds, "gds/rata_wge.gds", "top GDS with the eight partitions' layout", "rata_wge"):
        log = os.path.join(out, "checks", "gds.log")
        code = run([sys.executable, os.path.join(scripts, "handoff_gds.py"), top_gds, part_gds], log)
        if code == 0:
            collection.add("checks/gds.log", "check that the top GDS holds wge_part as drawn in its own GDS",
                           "rata_wge", note=last_lines(log, r"handoff_gds: wge_part placed")[0])
        else:
            failed = last_lines(log, r"handoff_gds: FAILED") or [f"exit {code}"]
            collection.add("checks/gds.log", "check that the top GDS holds wge_part", "rata_wge",
                           status="FAILED", note=failed[0])

    # Abstracts and timing views
    # The top's views are written from the final database and its SPEF, so they must be newer.
    top_sources = [os.path.join(build["rata_wge"], name) for name in ("6_final.odb", "6_final.spef")]
    top_views = os.path.join(build["rata_wge"], "views")
    part_views = os.path.join(build["wge_part"], "views")
    views = [(os.path.join(top_views, "rata_wge.lef"), "lef/rata_wge.lef", "top abstract", "rata_wge", "", "MACRO"),
             (os.path.join(part_views, "wge_part.lef"), "lef/wge_part.lef", "partition abstract", "wge_part", "",
              "MACRO")]
    for corner in CORNERS:
        for level, folder in (("rata_wge", top_views), ("wge_part", part_views)):
            views.append((os.path.join(folder, f"{level}_{corner}.lib"), f"lib/{level}_{corner}.lib",
                          "timing view, late (setup, and hold into the block)", level, corner, "cell"))
            views.append((os.path.join(folder, f"{level}_{corner}_min.lib"), f"lib/{level}_{corner}_min.lib",
                          "timing view, early copy for the min analysis", level, corner, "cell"))
    for source, name, what, level, corner, kind in views:
        status, note = "ok", ""
        if level == "rata_wge" and os.path.isfile(source) and all(map(os.path.isfile, top_sources)):
            older = newer_than(source, top_sources)
            if older:
                status, note = "STALE", f"older than {', '.join(map(collection.relative, older))}"
        elif level == "wge_part":
            status, note = signoff_status("rata_wge")
        pattern = rf"MACRO {level}$" if kind == "MACRO" else rf'\s*cell \("?{level}"?\)'
        collection.ship(source, name, what, level, corner=CORNERS.get(corner, ""), status=status, note=note,
                        names=pattern)

    # Kit Liberty that the views were timed with
    # Integration reads these from its own copy of the kit.
    platform = os.path.join(build["rata_wge"], "1_synth.platform.tcl")
    kit_list = os.path.join(out, "lib", "kit_liberty.csv")
    slow_libs = []
    if os.path.isfile(platform):
        with open(platform) as source:
            found = re.search(r"^set platform\(WC_NLDM_LIB_FILES\) \{(.*)\}$", source.read(), re.M)
        slow_libs = found.group(1).split() if found else []
    if slow_libs:
        os.makedirs(os.path.dirname(kit_list), exist_ok=True)
        absent = []
        with open(kit_list, "w") as sink:
            sink.write("corner,file\n")
            for corner, letters in CORNERS.items():
                for lib in slow_libs:
                    named = os.path.basename(lib).replace("_SS_", f"_{letters}_")
                    if not os.path.isfile(os.path.join(flow_home, "platforms", "asap7", "lib", "NLDM", named)):
                        absent.append(named)
                    sink.write(f"{corner},{named}\n")
        collection.add("lib/kit_liberty.csv", "the kit's standard-cell Liberty of each corner, "
                       "under $FLOW_HOME/platforms/asap7/lib/NLDM", source=collection.relative(platform),
                       status="FAILED" if absent else "ok",
                       note=f"not in the kit: {', '.join(absent)}" if absent else f"{len(slow_libs)} files a corner")
    else:
        collection.add("lib/kit_liberty.csv", "the kit's standard-cell Liberty of each corner",
                       source=collection.relative(platform), status="MISSING",
                       note="no slow-corner list in the top's platform file")

    # Netlists
    # Each must be the netlist that sign-off exported from the database it judged.
    comment = re.compile(rb"^\s*//")
    for level in LEVELS:
        netlist = os.path.join(build[level], "6_final.v")
        exported = os.path.join(signoff[level], "layout", "final.v")
        status, note = signoff_status(level)
        if status == "ok" and os.path.isfile(netlist):
            if not os.path.isfile(exported):
                status, note = "MISSING", f"{collection.relative(exported)} does not exist to compare with"
            elif content_digest(netlist, comment) != content_digest(exported, comment):
                status, note = "STALE", f"differs from sign-off's {collection.relative(exported)}"
            else:
                note = "as sign-off exported it"
        collection.ship(netlist, f"netlist/{level}.v", "final netlist without physical cells", level,
                        status=status, note=note)

    # Parasitics
    # ASAP7 has one set of RC rules, so sign-off writes the same SPEF for every
    # corner. One file a level is shipped when that holds, else one a corner.
    date = re.compile(rb"^\*DATE ")
    spef = {}
    for level in LEVELS:
        folder = os.path.join(signoff[level], "parasitics")
        files = {letters: os.path.join(folder, f"{letters}.spef") for letters in CORNERS.values()}
        absent = [path for path in files.values() if not os.path.isfile(path)]
        status, note = signoff_status(level)
        if absent:
            for path in absent:
                collection.add(f"spef/{level}.spef", "extracted parasitics", level,
                               source=collection.relative(path), status="MISSING",
                               note=f"{collection.relative(path)} does not exist")
            continue
        digests = {letters: content_digest(path, date) for letters, path in files.items()}
        flow_spef = os.path.join(build[level], "6_final.spef")
        same_as_flow = os.path.isfile(flow_spef) and content_digest(flow_spef, date) == digests["SS"]
        if len(set(digests.values())) == 1:
            spef[level] = {letters: f"spef/{level}.spef" for letters in CORNERS.values()}
            detail = "sign-off's extraction, the same for SS, TT and FF" + \
                (", and the same as the flow's 6_final.spef" if same_as_flow else "")
            collection.ship(files["SS"], f"spef/{level}.spef", "extracted parasitics", level, corner="SS TT FF",
                            status=status, note="; ".join(filter(None, [detail, note])))
        else:
            spef[level] = {letters: f"spef/{level}_{letters}.spef" for letters in CORNERS.values()}
            for letters, path in files.items():
                collection.ship(path, f"spef/{level}_{letters}.spef", "extracted parasitics", level,
                                corner=letters, status=status, note=note)

    # Resolved constraints, one file for each mode and corner
    # The SDC's port budgets count from a clock arrival inside the block, which
    # differs by corner.
    modes = {}
    for level in LEVELS:
        with open(configs[level], "rb") as source:
            modes[level] = [mode["name"] for mode in tomllib.load(source).get("mode", [])]
    top_spef = spef.get("rata_wge", {})
    sessions = []
    for mode in modes["rata_wge"]:
        for corner, letters in CORNERS.items():
            name = f"sdc/rata_wge_{mode}_{corner}.sdc"
            if letters not in top_spef:
                collection.add(name, "resolved constraints", "rata_wge", mode, letters, status="MISSING",
                               note="the top's SPEF is missing")
                continue
            environment = {"HANDOFF_MODE": mode, "HANDOFF_CORNER": corner, "HANDOFF_TOP_BUILD": build["rata_wge"],
                           "HANDOFF_PART_VIEWS": part_views, "HANDOFF_SPEF": os.path.join(out, top_spef[letters]),
                           "HANDOFF_SDC": os.path.join(out, name)}
            log = os.path.join(out, "checks", f"sdc_{mode}_{corner}.log")
            command = ["openroad", "-exit", "-no_init", "-no_splash", "-threads", "1",
                       os.path.join(scripts, "handoff_sdc.tcl")]
            sessions.append((name, mode, letters, log, command, environment))
    print(f"handoff: resolving {len(sessions)} constraint sets, {args.jobs} at a time")
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        codes = list(pool.map(lambda session: run(session[4], session[3], session[5]), sessions))
    for (name, mode, letters, log, _, _), code in zip(sessions, codes):
        written = os.path.isfile(os.path.join(out, name))
        status, note = signoff_status("rata_wge")
        if code != 0 or not written:
            status, note = "FAILED", f"openroad exited {code}, see {collection.relative(log)}"
        collection.add(name, f"resolved constraints of constraints/rata_wge_{mode}.sdc for this corner alone, "
                       "readable without the sign-off installation; time with on-chip-variation analysis and "
                       "recovery, removal and clock-gating checks on", "rata_wge", mode, letters,
                       source=f"constraints/rata_wge_{mode}.sdc", status=status, note=note)

    # Time the top from the hand-off set alone and compare with sign-off
    top_report = os.path.join(signoff["rata_wge"], "report.json")
    summary = os.path.join(out, "timing", "handoff_sta.csv")
    what = "worst setup and hold of a fresh sta session on the hand-off set against sign-off's figures"
    resolved = all(row["status"] == "ok" for row in collection.rows if row["file"].startswith("sdc/"))
    if reports["rata_wge"] and resolved:
        log = os.path.join(out, "checks", "handoff_timing.log")
        code = run([sys.executable, os.path.join(scripts, "handoff_timing.py"), out, "--report", top_report,
                    "--modes", *modes["rata_wge"], "--corners", *CORNERS, "--jobs", str(args.jobs),
                    "--logs", os.path.join(out, "checks", "handoff_sta"), "--summary", summary], log)
        verdict = last_lines(log, r"handoff_timing: (passed|FAILED)")
        if code == 0 and os.path.isfile(summary):
            collection.add("timing/handoff_sta.csv", what, "rata_wge", source="scripts/handoff_timing.py",
                           note=verdict[-1] if verdict else "")
        else:
            note = (verdict or [f"exit {code}"])[-1] + f", see {collection.relative(log)}"
            collection.add("timing/handoff_sta.csv", what, "rata_wge", source="scripts/handoff_timing.py",
                           status="FAILED", note=note)
    else:
        collection.add("timing/handoff_sta.csv", what, "rata_wge", status="MISSING",
                       note="the top's sign-off report is missing or not current, or an SDC was not resolved")

    # Pin order
    pins_log = os.path.join(out, "checks", "pins.log")
    odb = os.path.join(build["rata_wge"], "6_final.odb")
    order = os.path.join(root, "flow", "rata_wge", "pin_order.txt")
    code = run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", "1",
                os.path.join(scripts, "handoff_pins.tcl")], pins_log, {"HANDOFF_ODB": odb, "HANDOFF_PIN_ORDER": order,
                          "HANDOFF_PINS": os.path.join(out, "pins", "rata_wge_pins.csv")})
    edges = last_lines(pins_log, r"handoff_pins: \w+ edge")
    if code == 0 and os.path.isfile(os.path.join(out, "pins", "rata_wge_pins.csv")):
        collection.add("pins/rata_wge_pins.csv", "pin of every port: edge, position west to east, layer, centre; "
                       "the north edge in the scratchpad's bit order", "rata_wge",
                       source="flow/rata_wge/pin_order.txt and the final database",
                       note="; ".join(line.replace("handoff_pins: ", "") for line in edges))
    else:
        failed = last_lines(pins_log, r"handoff_pins: FAILED") or [f"exit {code}"]
        collection.add("pins/rata_wge_pins.csv", "pin of every port", "rata_wge", status="FAILED",
                       note=f"{failed[0]}, see {collection.relative(pins_log)}")

    # Bump map
    bumps = os.path.join(root, "flow", "rata_wge", "bumps", "bumps.csv")
    problem = None
    nets = {}
    if os.path.isfile(bumps):
        with open(bumps) as source:
            rows = list(csv.reader(source))
        if not rows or rows[0] != ["net", "x_um", "y_um", "pad_um"]:
            problem = f"header {rows[0] if rows else 'missing'}, net,x_um,y_um,pad_um expected"
        for number, row in enumerate(rows[1:], 2):
            try:
                if len(row) != 4 or min(float(value) for value in row[1:]) < 0:
                    raise ValueError
            except ValueError:
                problem = problem or f"line {number} unread: {row}"
                continue
            nets[row[0]] = nets.get(row[0], 0) + 1
    if problem:
        collection.add("bumps/rata_wge_bumps.csv", "bump map", "rata_wge", source=collection.relative(bumps),
                       status="FAILED", note=problem)
    else:
        collection.ship(bumps, "bumps/rata_wge_bumps.csv", "bump map: net, centre x and y, pad size (um)",
                        "rata_wge", note=", ".join(f"{count} {net}" for net, count in sorted(nets.items())))

    # IR drop of each rail at each level, with its map
    for level in LEVELS:
        items = reports[level].get("checks", {}).get("ir", {}).get("items", [])
        rails = [item["name"].split("/", 1)[1] for item in items if item.get("name", "").startswith("drop/")]
        if not rails:
            collection.add(f"ir/{level}_*", "static IR drop", level, status="MISSING",
                           note="sign-off's report has no IR drop result" if reports[level]
                           else f"no sign-off report of {level}")
            continue
        with open(os.path.join(root, "signoff", f"{level}.limits.toml"), "rb") as source:
            limit = tomllib.load(source).get("limits", {}).get("ir_drop_pct")
        folder = os.path.join(signoff[level], "ir")
        supplies = {}
        for rail in rails:
            log = os.path.join(folder, f"{rail}.log")
            lines = last_lines(log, r"Supply voltage\s*:") if os.path.isfile(log) else []
            supplies[rail] = float(lines[0].split(":")[1].split()[0]) if lines else None
        supply = max((volts for volts in supplies.values() if volts is not None), default=None)
        status, stale_note = signoff_status(level)
        for rail in rails:
            collection.ship(os.path.join(folder, f"{rail}.log"), f"ir/{level}_{rail}.log",
                            "static IR drop report", level, status=status, note=stale_note)
            voltages = os.path.join(folder, f"{rail}.voltage.csv")
            collection.ship(voltages, f"ir/{level}_{rail}.voltage.csv", "voltage at every instance terminal",
                            level, status=status, note=stale_note)
            picture = f"ir/{level}_{rail}.png"
            if supply is None or limit is None or not os.path.isfile(voltages):
                collection.add(picture, "IR drop map", level, status="MISSING",
                               note="no supply voltage, limit or voltage file to draw from")
                continue
            log = os.path.join(out, "checks", f"ir_map_{level}_{rail}.log")
            command = [sys.executable, os.path.join(scripts, "ir_map.py"), voltages, os.path.join(out, picture),
                       "--supply", str(supply), "--limit", str(limit)]
            if supplies[rail] == 0:
                command.append("--ground")
            code = run(command, log)
            worst = last_lines(log, r"ir_map: \d+ points")
            if code == 0 and worst:
                collection.add(picture, "IR drop map, white for none to red at the limit", level,
                               source="scripts/ir_map.py", status=status,
                               note="; ".join(filter(None, [worst[0].replace("ir_map: ", ""), stale_note])))
            else:
                collection.add(picture, "IR drop map", level, status="FAILED",
                               note=f"ir_map exited {code}, see {collection.relative(log)}")

    # Own checks must postdate both sign-off runs, whose exports and results they read
    references = [os.path.join(signoff[level], "report.json") for level in LEVELS]
    references = [path for path in references if os.path.isfile(path)]

    def own_status(path):
        older = newer_than(path, references)
        if older:
            return "STALE", f"older than {', '.join(map(collection.relative, older))}"
        return "ok", ""

    combined = sorted(glob.glob(os.path.join(args.own_checks, "combined_ir*")))
    for path in combined:
        status, note = own_status(path)
        if not path.endswith(".png") and last_lines(path, r"combined_ir: FAILED"):
            status, note = "FAILED", last_lines(path, r"combined_ir: FAILED")[0]
        collection.ship(path, f"ir/{os.path.basename(path)}", "combined IR drop of both levels", "both",
                        status=status, note=note)
    if not combined:
        collection.add("ir/combined_ir*", "combined IR drop of both levels", "both",
                       source=f"{args.own_checks}/combined_ir*", status="MISSING",
                       note="the own checks wrote no combined IR result")

    # Timing reports of each level
    summary_rows = []
    for level in LEVELS:
        status, note = signoff_status(level)
        for mode in modes[level]:
            for letters in TIMED_CORNERS:
                for check in ("setup", "hold"):
                    source = os.path.join(signoff[level], "timing", mode, letters, f"{check}.rpt")
                    collection.ship(source, f"timing/{level}_{mode}_{letters}_{check}.rpt",
                                    f"worst {check} paths, sign-off", level, mode, letters, status=status, note=note)
        for item in reports[level].get("checks", {}).get("slack", {}).get("items", []):
            parts = item.get("name", "").split("/")
            if len(parts) == 3:
                summary_rows.append([level, parts[1], parts[2], parts[0], item.get("status", ""),
                                     item.get("text", "")])

    # Flat timing across both levels
    for mode in modes["rata_wge"]:
        for corner in ("slow", "fast"):
            source = os.path.join(args.flat_timing, f"{mode}_{corner}.log")
            if not os.path.isfile(source):
                collection.ship(source, f"timing/flat_{mode}_{CORNERS[corner]}.log", "flat timing", "flat",
                                mode, CORNERS[corner])
                continue
            status, note = own_status(source)
            lines = last_lines(source, rf"flat_timing: {mode} {corner} setup")
            if not lines:
                status, note = "FAILED", "no result line"
            else:
                summary_rows.append(["flat", mode, CORNERS[corner], "setup, hold", "", lines[-1]])
            collection.ship(source, f"timing/flat_{mode}_{CORNERS[corner]}.log",
                            "flat timing across both levels: worst paths and summary", "flat", mode,
                            CORNERS[corner], status=status, note=note or (lines[-1] if lines else ""))
    flat_log = os.path.join(args.own_checks, "flat_timing.log")
    if os.path.isfile(flat_log):
        status, note = own_status(flat_log)
        if not last_lines(flat_log, r"flat_timing: passed"):
            status, note = "FAILED", "the flat timing check did not pass"
        collection.ship(flat_log, "timing/flat_timing.log", "flat timing check, all modes and corners", "flat",
                        status=status, note=note)
    else:
        collection.ship(flat_log, "timing/flat_timing.log", "flat timing check", "flat")

    summary_file = os.path.join(out, "timing", "summary.csv")
    os.makedirs(os.path.dirname(summary_file), exist_ok=True)
    with open(summary_file, "w", newline="") as sink:
        table = csv.writer(sink)
        table.writerow(["level", "mode", "corner", "check", "status", "result"])
        table.writerows(summary_rows)
    collection.add("timing/summary.csv", "worst slack of each check, level, mode and corner",
                   source="sign-off's reports and the flat timing logs",
                   status="ok" if summary_rows else "MISSING", note=f"{len(summary_rows)} rows")

    # Power of the peak run
    power = reports["rata_wge"].get("checks", {}).get("power")
    status, note = signoff_status("rata_wge")
    if power:
        text = os.path.join(out, "power", "rata_wge_power.txt")
        os.makedirs(os.path.dirname(text), exist_ok=True)
        with open(text, "w") as sink:
            sink.write(f"Power of rata_wge, sign-off check status {power.get('status')}\n\n")
            for item in power.get("items", []):
                sink.write(f"{item.get('name')}: {item.get('status')}, {item.get('text')}\n")
            sink.write("\n")
            for name, figure in power.get("figures", {}).items():
                sink.write(f"{name} = {figure.get('value')}\n")
            sink.write("\n")
            for line in power.get("notes", []):
                sink.write(f"note: {line}\n")
        total = [item.get("text") for item in power.get("items", []) if item.get("name") == "total"]
        collection.add("power/rata_wge_power.txt", "power check of the peak run: items, figures and notes",
                       "rata_wge", "func", "TT", source="report.json, checks.power", status=status,
                       note="; ".join(filter(None, [total[0] if total else "", note])))
        collection.ship(os.path.join(signoff["rata_wge"], "power", "instances.tsv"), "power/rata_wge_instances.tsv",
                        "power of every instance in the peak run (W)", "rata_wge", "func", "TT",
                        status=status, note=note)
    else:
        collection.add("power/rata_wge_power.txt", "power check of the peak run", "rata_wge", status="MISSING",
                       note="sign-off's report has no power check")

    # Mark the rows that rest on an open sign-off, and name the release with what is not ok
    mark_open(collection.rows, opened)
    write_release(collection, commit, reports, stale, signoff,
                  [row for row in collection.rows if row["status"] not in ("ok", "OPEN")])

    # List the checks' own logs and reports
    listed = {row["file"] for row in collection.rows}
    for folder, subfolders, files in sorted(os.walk(out)):
        subfolders.sort()
        for name in sorted(files):
            relative = os.path.relpath(os.path.join(folder, name), out)
            if relative not in listed and relative != "manifest.csv":
                collection.add(relative, "log or report of a check that the collection ran",
                               source="scripts/handoff.py", status="OPEN" if opened else "ok",
                               note=f"sign-off of {', '.join(opened)} reads SIGNOFF OPEN" if opened else "")

    # Write the manifest and judge the set
    collection.write_manifest()
    failures = collection.failures()
    print(f"handoff: {len(collection.rows)} rows in {os.path.join(out, 'manifest.csv')}")
    if failures:
        for row in failures:
            print(f"handoff: {row['status']} {row['file']}: {row['note']}")
        print(f"handoff: FAILED: {len(failures)} files missing, stale, failed or resting on an open sign-off")
        sys.exit(1)
    print("handoff: complete")


if __name__ == "__main__":
    main()
