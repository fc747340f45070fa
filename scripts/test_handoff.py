"""Tests of the hand-off scripts on small made-up inputs."""

import hashlib
import json
import os
import subprocess
import sys
from pathlib import Path

import klayout.db as kdb

HERE = Path(__file__).parent
sys.path.insert(0, str(HERE))
import handoff  # noqa: E402

# Sign-off reports


def write_report(root, inputs, verdict="PASS", not_run=()):
    digests = {}
    for name, text in inputs.items():
        path = root / name
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text(text)
        digests[name] = hashlib.sha256(text.encode()).hexdigest()
    report = root / "report.json"
    report.write_text(json.dumps({"verdict": verdict, "not_run": list(not_run), "inputs": digests}))
    return report


def test_report_matches_present_files(tmp_path):
    report = write_report(tmp_path, {"build/top/6_final.odb": "database", "constraints/top.sdc": "sdc"})
    _, problem = handoff.check_signoff(str(tmp_path), str(report))
    assert problem is None


def test_report_of_another_database_is_stale(tmp_path):
    report = write_report(tmp_path, {"build/top/6_final.odb": "database", "constraints/top.sdc": "sdc"})
    (tmp_path / "build/top/6_final.odb").write_text("database after a hold ECO")
    _, problem = handoff.check_signoff(str(tmp_path), str(report))
    assert problem == "made from another database: build/top/6_final.odb changed since sign-off"


def test_report_with_changed_sources_is_stale(tmp_path):
    report = write_report(tmp_path, {"build/top/6_final.odb": "database", "tb/top_tb.sv": "module tb; endmodule"})
    (tmp_path / "tb/top_tb.sv").write_text("module tb; initial $finish; endmodule")
    _, problem = handoff.check_signoff(str(tmp_path), str(report))
    assert problem == "sources changed: tb/top_tb.sv changed since sign-off"


def test_report_with_a_removed_input_is_stale(tmp_path):
    report = write_report(tmp_path, {"build/top/6_final.odb": "database"})
    (tmp_path / "build/top/6_final.odb").unlink()
    _, problem = handoff.check_signoff(str(tmp_path), str(report))
    assert problem and "another database" in problem


def test_missing_report(tmp_path):
    report, problem = handoff.check_signoff(str(tmp_path), str(tmp_path / "report.json"))
    assert report is None and "does not exist" in problem


def test_failed_or_partial_report(tmp_path):
    report = write_report(tmp_path, {"a.v": "module a; endmodule"}, verdict="FAIL")
    assert "verdict FAIL" in handoff.check_signoff(str(tmp_path), str(report))[1]
    report = write_report(tmp_path, {"a.v": "module a; endmodule"}, verdict="PASS", not_run=["timing"])
    assert "left out: timing" in handoff.check_signoff(str(tmp_path), str(report))[1]


def test_report_without_inputs(tmp_path):
    report = write_report(tmp_path, {})
    assert "no inputs" in handoff.check_signoff(str(tmp_path), str(report))[1]


# Collection rows


def test_missing_file_gets_a_row(tmp_path):
    out = tmp_path / "out"
    out.mkdir()
    collection = handoff.Collection(str(tmp_path), str(out), "abc")
    (tmp_path / "present.lef").write_text("MACRO top\n")
    assert collection.ship(str(tmp_path / "present.lef"), "lef/top.lef", "abstract")
    assert not collection.ship(str(tmp_path / "absent.lib"), "lib/top.lib", "timing view")
    collection.write_manifest()
    rows = (out / "manifest.csv").read_text().splitlines()
    assert rows[0].startswith("file,what,level,mode,corner,source,commit,sha256,status")
    assert ",ok," in rows[1] and hashlib.sha256(b"MACRO top\n").hexdigest() in rows[1]
    assert ",MISSING," in rows[2] and "absent.lib does not exist" in rows[2]
    assert [row["file"] for row in collection.failures()] == ["lib/top.lib"]


# Timing comparison, with a stand-in for sta that prints given results

FAKE_STA = """\
#!/usr/bin/env bash
line=$(grep "^$HANDOFF_MODE $HANDOFF_CORNER " "$FAKE_RESULTS" | cut -d' ' -f3-)
[ -n "$line" ] && echo "handoff_sta: $HANDOFF_MODE $HANDOFF_CORNER $line"
exit 0
"""


def compare(tmp_path, results, figures):
    tools = tmp_path / "tools"
    tools.mkdir(exist_ok=True)
    sta = tools / "sta"
    sta.write_text(FAKE_STA)
    sta.chmod(0o755)
    (tmp_path / "results").write_text("".join(f"{line}\n" for line in results))
    report = tmp_path / "report.json"
    report.write_text(json.dumps({"figures": figures}))
    environment = dict(os.environ, PATH=f"{tools}:{os.environ['PATH']}", FAKE_RESULTS=str(tmp_path / "results"))
    return subprocess.run([sys.executable, str(HERE / "handoff_timing.py"), str(tmp_path / "handoff"),
                           "--report", str(report), "--modes", "func", "--corners", "slow",
                           "--summary", str(tmp_path / "summary.csv")],
                          capture_output=True, text=True, env=environment)


FIGURES = {"setup_slack_func_SS_ns": 0.007452, "hold_slack_func_SS_ns": 0.020709}


def test_timing_equal_passes(tmp_path):
    run = compare(tmp_path, ["func slow setup 0.007452 ns hold 0.020709 ns"], FIGURES)
    assert run.returncode == 0, run.stdout
    assert "passed, 2 figures" in run.stdout
    assert "func,slow,setup,0.007452,0.007452,0.000000,ok" in (tmp_path / "summary.csv").read_text()


def test_timing_difference_fails(tmp_path):
    run = compare(tmp_path, ["func slow setup 0.017452 ns hold 0.020709 ns"], FIGURES)
    assert run.returncode == 1
    assert "DIFFERS" in run.stdout and "FAILED: 1 differences" in run.stdout


def test_timing_without_result_fails(tmp_path):
    run = compare(tmp_path, [], FIGURES)
    assert run.returncode == 1
    assert "0 result lines" in run.stdout


def test_timing_without_figure_fails(tmp_path):
    run = compare(tmp_path, ["func slow setup 0.007452 ns hold 0.020709 ns"], {"setup_slack_func_SS_ns": 0.007452})
    assert run.returncode == 1
    assert "no figure hold_slack_func_SS_ns" in run.stdout


# Partition layout in the top GDS


def write_gds(path, part_shapes, instances, drawn_part=True):
    layout = kdb.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("INVx1")
    cell.shapes(layout.layer(30, 0)).insert(kdb.Box(0, 0, 100, 200))
    part = layout.create_cell("wge_part")
    if drawn_part:
        part.shapes(layout.layer(235, 0)).insert(kdb.Box(0, 0, 1000, 1000))
        for index in range(part_shapes):
            part.shapes(layout.layer(40, 0)).insert(kdb.Box(index * 10, 0, index * 10 + 5, 1000))
        part.insert(kdb.CellInstArray(cell.cell_index(), kdb.Trans(kdb.Point(50, 50))))
    if instances:
        top = layout.create_cell("rata_wge")
        top.insert(kdb.CellInstArray(cell.cell_index(), kdb.Trans(kdb.Point(0, 2000))))
        for index in range(instances):
            top.insert(kdb.CellInstArray(part.cell_index(), kdb.Trans(kdb.Point(index * 2000, 0))))
    layout.write(str(path))


def check_gds(tmp_path, top_shapes, instances, drawn_part=True):
    write_gds(tmp_path / "part.gds", 20, 0)
    write_gds(tmp_path / "top.gds", top_shapes, instances, drawn_part)
    return subprocess.run([sys.executable, str(HERE / "handoff_gds.py"), str(tmp_path / "top.gds"),
                           str(tmp_path / "part.gds")], capture_output=True, text=True)


def test_gds_with_partition_passes(tmp_path):
    run = check_gds(tmp_path, 20, 8)
    assert run.returncode == 0, run.stdout
    assert "wge_part placed 8 times" in run.stdout


def test_gds_with_empty_partition_fails(tmp_path):
    run = check_gds(tmp_path, 20, 8, drawn_part=False)
    assert run.returncode == 1
    assert "is empty" in run.stdout


def test_gds_with_other_partition_fails(tmp_path):
    run = check_gds(tmp_path, 19, 8)
    assert run.returncode == 1
    assert "differs from its own GDS in shapes" in run.stdout


def test_gds_with_missing_instances_fails(tmp_path):
    run = check_gds(tmp_path, 20, 7)
    assert run.returncode == 1
    assert "7 times, 8 expected" in run.stdout


# Release note and the gate on the verdict


def collection_for(tmp_path):
    out = tmp_path / "set"
    out.mkdir()
    return handoff.Collection(str(tmp_path), str(out), "0123abc")


def open_report():
    return {"verdict": "OPEN",
            "checks": {"slack": {"status": "pass", "items": []},
                       "drc": {"status": "fail", "items": [
                           {"name": "M2.S.5", "status": "fail", "text": "12 corner spacing faults"},
                           {"name": "M1.S.1", "status": "pass", "text": "clean"}]},
                       "antenna": {"status": "n/a", "items": []}}}


def test_open_items_lists_only_what_failed():
    items = handoff.open_items(open_report())
    assert items == [("drc", "fail", ["M2.S.5: 12 corner spacing faults"])]


def test_release_of_an_open_signoff_is_not_signed_off(tmp_path):
    (tmp_path / "signoff").mkdir()
    (tmp_path / "signoff" / "pending").write_text("rata_wge:drc    corner spacing on M2\nwge_part:ir  other level\n")
    collection = collection_for(tmp_path)
    reports = {"wge_part": {"verdict": "PASS", "checks": {}}, "rata_wge": open_report()}
    signed = handoff.write_release(collection, "0123abc", reports, {"wge_part": None, "rata_wge": None},
                                   {level: str(tmp_path / level) for level in handoff.LEVELS})
    text = (tmp_path / "set" / "release.txt").read_text()
    assert not signed
    assert "wge_part: signed off, SIGNOFF PASS" in text
    assert "rata_wge: NOT SIGNED OFF, SIGNOFF OPEN" in text
    assert "open: drc (fail)" in text and "M2.S.5: 12 corner spacing faults" in text
    assert "rata_wge:drc    corner spacing on M2" in text and "wge_part:ir" not in text
    assert "is NOT signed off" in text
    assert collection.rows[0]["status"] == "OPEN"


def test_release_of_a_stale_pass_is_not_signed_off(tmp_path):
    collection = collection_for(tmp_path)
    reports = {level: {"verdict": "PASS", "checks": {}} for level in handoff.LEVELS}
    stale = {"wge_part": None, "rata_wge": "made from another database: build/rata_wge/6_final.odb changed"}
    signed = handoff.write_release(collection, "0123abc", reports, stale,
                                   {level: str(tmp_path / level) for level in handoff.LEVELS})
    text = (tmp_path / "set" / "release.txt").read_text()
    assert not signed and "rata_wge: NOT SIGNED OFF, SIGNOFF PASS" in text and "not current" in text
    assert collection.rows[0]["status"] == "OPEN"


def test_release_with_a_failed_file_is_not_signed_off(tmp_path):
    collection = collection_for(tmp_path)
    collection.add("timing/flat_timing.log", "flat timing check", "flat", status="FAILED",
                   note="the flat timing check did not pass")
    reports = {level: {"verdict": "PASS", "checks": {}} for level in handoff.LEVELS}
    failed = [row for row in collection.rows if row["status"] != "ok"]
    signed = handoff.write_release(collection, "0123abc", reports, {level: None for level in handoff.LEVELS},
                                   {level: str(tmp_path / level) for level in handoff.LEVELS}, failed)
    text = (tmp_path / "set" / "release.txt").read_text()
    assert not signed and "wge_part: signed off, SIGNOFF PASS" in text
    assert "FAILED timing/flat_timing.log: the flat timing check did not pass" in text
    assert "is NOT signed off" in text
    assert [row["file"] for row in collection.rows] == ["release.txt", "timing/flat_timing.log"]
    assert collection.rows[0]["status"] == "OPEN"


def test_release_of_two_passes_is_signed_off(tmp_path):
    collection = collection_for(tmp_path)
    reports = {level: {"verdict": "PASS", "checks": {}} for level in handoff.LEVELS}
    signed = handoff.write_release(collection, "0123abc", reports, {level: None for level in handoff.LEVELS},
                                   {level: str(tmp_path / level) for level in handoff.LEVELS})
    text = (tmp_path / "set" / "release.txt").read_text()
    assert signed and "Release 1.1 is signed off." in text
    assert collection.rows[0]["status"] == "ok"


def test_rows_on_an_open_signoff_are_marked():
    rows = [{"file": "gds/rata_wge.gds", "level": "rata_wge", "status": "ok", "note": ""},
            {"file": "lef/wge_part.lef", "level": "wge_part", "status": "ok", "note": ""},
            {"file": "ir/combined_ir.txt", "level": "both", "status": "ok", "note": "2.6%"},
            {"file": "lib/rata_wge_slow.lib", "level": "rata_wge", "status": "STALE", "note": "older"}]
    handoff.mark_open(rows, ["rata_wge"])
    assert [row["status"] for row in rows] == ["OPEN", "ok", "OPEN", "STALE"]
    assert rows[2]["note"] == "sign-off of rata_wge reads SIGNOFF OPEN; 2.6%"
    handoff.mark_open(rows, [])
    assert rows[1]["status"] == "ok"
