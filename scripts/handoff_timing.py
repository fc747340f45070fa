#!/usr/bin/env python3
"""Hand-off timing check

Times the top in a fresh sta session for each mode and corner from the hand-off
set alone (netlist, SPEF, resolved SDC, the partition's Liberty) and the kit's
cell and SRAM Liberty, and compares the worst setup and hold slack with the
figures of sign-off's report. Any difference above the tolerance, a missing
figure or a session without a result fails the check.
"""

import argparse
import concurrent.futures
import csv
import json
import os
import re
import subprocess
import sys

CORNERS = {"slow": "SS", "fast": "FF", "typical": "TT"}
RESULT = re.compile(r"^handoff_sta: (\S+) (\S+) setup (-?\d+\.\d+) ns hold (-?\d+\.\d+) ns$", re.M)


def run_session(script, handoff, mode, corner, logs, timeout):
    log = os.path.join(logs, f"{mode}_{corner}.log")
    environment = dict(os.environ, HANDOFF_DIR=handoff, HANDOFF_MODE=mode, HANDOFF_CORNER=corner,
                       HANDOFF_STA_REPORT=os.path.join(logs, f"{mode}_{corner}.rpt"))
    command = ["sta", "-no_init", "-no_splash", "-exit", "-threads", "1", script]
    try:
        with open(log, "w") as sink:
            done = subprocess.run(command, env=environment, stdout=sink, stderr=subprocess.STDOUT,
                                  timeout=timeout)
    except subprocess.TimeoutExpired:
        return None, f"timed out after {timeout} s (log {log})"
    with open(log) as source:
        text = source.read()
    found = [m for m in RESULT.finditer(text) if (m.group(1), m.group(2)) == (mode, corner)]
    if done.returncode != 0 or len(found) != 1:
        return None, f"sta exited {done.returncode} with {len(found)} result lines (log {log})"
    return (float(found[0].group(3)), float(found[0].group(4))), None


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("handoff", help="the hand-off folder")
    parser.add_argument("--report", required=True, help="sign-off's report.json of the top")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"], choices=sorted(CORNERS))
    parser.add_argument("--tolerance-ns", type=float, default=0.0001,
                        help="largest accepted difference (default 0.1 ps; the resolved SDC keeps 0.001 ps)")
    parser.add_argument("--logs", help="folder for the session logs (default HANDOFF/timing/handoff_sta)")
    parser.add_argument("--summary", help="CSV of both figures for each mode and corner")
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    handoff = os.path.abspath(args.handoff)
    logs = os.path.abspath(args.logs or os.path.join(handoff, "timing", "handoff_sta"))
    os.makedirs(logs, exist_ok=True)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "handoff_sta.tcl")
    with open(args.report) as source:
        figures = json.load(source).get("figures", {})

    # Time every mode and corner, one session each
    sessions = [(mode, corner) for mode in args.modes for corner in args.corners]
    print(f"handoff_timing: {len(sessions)} sessions, {args.jobs} at a time, tolerance {args.tolerance_ns} ns")
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        futures = {key: pool.submit(run_session, script, handoff, *key, logs, args.timeout) for key in sessions}
        results = {key: future.result() for key, future in futures.items()}

    # Compare with sign-off's figures
    failed = 0
    rows = []
    print(f"{'mode':6} {'corner':8} {'check':6} {'sign-off ns':>12} {'hand-off ns':>12} {'difference':>11}")
    for mode, corner in sessions:
        slacks, problem = results[(mode, corner)]
        if problem:
            print(f"handoff_timing: FAILED: {mode} {corner}: {problem}")
            failed += 1
            continue
        for check, value in zip(("setup", "hold"), slacks):
            key = f"{check}_slack_{mode}_{CORNERS[corner]}_ns"
            if key not in figures:
                print(f"handoff_timing: FAILED: sign-off's report has no figure {key}")
                failed += 1
                continue
            reference = float(figures[key])
            difference = value - reference
            verdict = "ok" if abs(difference) <= args.tolerance_ns else "DIFFERS"
            failed += verdict != "ok"
            print(f"{mode:6} {corner:8} {check:6} {reference:12.6f} {value:12.6f} {difference:11.6f} {verdict}")
            rows.append([mode, corner, check, f"{reference:.6f}", f"{value:.6f}", f"{difference:.6f}", verdict])

    if args.summary:
        os.makedirs(os.path.dirname(os.path.abspath(args.summary)), exist_ok=True)
        with open(args.summary, "w", newline="") as sink:
            table = csv.writer(sink)
            table.writerow(["mode", "corner", "check", "signoff_ns", "handoff_ns", "difference_ns", "verdict"])
            table.writerows(rows)
    if failed:
        print(f"handoff_timing: FAILED: {failed} differences or missing results")
        sys.exit(1)
    print(f"handoff_timing: passed, {len(rows)} figures within {args.tolerance_ns} ns of sign-off")


if __name__ == "__main__":
    main()
